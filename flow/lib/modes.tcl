# a final layout, from its database or else from its DEF with FLOW_LEFS
proc read_final {layout} {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
}

# each mode's constraints as the timer holds them once read, so that a reader needs none of the
# procedures that the SDC sources: port budgets with their reference pins, patterns as names. Each
# mode is a mode of the session, since read_sdc adds to the constraints that a mode holds. The first
# replaces the session's default mode and what it held.
# The session holds the flow's slow and fast corners, so that each budget's reference pin is the
# register nearest the mean at both, as in the ECO. Chosen at SS alone, the plane's stood 4.9 ps
# before the mean at FF, and its link inputs read 3.9 ps less hold there than at sign-off.
proc write_mode_constraints {sdcs directory report} {
  global design sdc_file
  if {[llength [flow_corners]] < 2} {
    error "write_mode_constraints: the session holds [llength [flow_corners]] corners, where the reference pins need slow and fast"
  }
  unset -nocomplain ::env(SCAN_FREE) ::timing_view
  file mkdir $directory
  set out [open $report w]
  foreach file $sdcs {
    set mode [lindex [split [file tail $file] .] 1]
    set_mode $mode
    set sdc_file $file
    read_constraints
    write_sdc $directory/$design.$mode.sdc.part

    # with two corners loaded, the drivers name the slow library, which a reader at FF lacks
    set channel [open $directory/$design.$mode.sdc.part]
    set text [read $channel]
    close $channel
    set channel [open $directory/$design.$mode.sdc.part w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $channel
    file rename -force $directory/$design.$mode.sdc.part $directory/$design.$mode.sdc

    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach corner [flow_corners] {
        puts $out [format "%-6s %-8s %-4s period %.1f ps, mean arrival at the registers %.1f ps" $mode $name \
          $corner [get_property $clock period] [mean_clock_arrival $name $corner]]
      }
    }
    puts $out "$mode unmatched constraint lines $::unmatched_constraints"
  }
  close $out
}
