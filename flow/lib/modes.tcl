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
proc write_mode_constraints {sdcs directory report} {
  global design sdc_file
  unset -nocomplain ::env(SCAN_FREE) ::timing_view
  file mkdir $directory
  set out [open $report w]
  foreach file $sdcs {
    set mode [lindex [split [file tail $file] .] 1]
    set_mode $mode
    set sdc_file $file
    read_constraints
    write_sdc $directory/$design.$mode.sdc.part
    file rename -force $directory/$design.$mode.sdc.part $directory/$design.$mode.sdc
    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts $out [format "%-6s %-8s period %.1f ps, mean arrival at the registers %.1f ps" $mode $name \
        [get_property $clock period] [mean_clock_arrival $name]]
    }
    puts $out "$mode unmatched constraint lines $::unmatched_constraints"
  }
  close $out
}
