# figures go to $STEM.figures, one "key value..." line each, ending with "end"
set corner $::env(CORNER)
set mode $::env(MODE)
set stem $::env(STEM)
file mkdir [file dirname $stem]
suppress_msg 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design chp_plane

set partitions [lmap cell [get_cells u_port*] { get_full_name $cell }]
foreach name $partitions {
  read_spef -path $name $::env(PORT_SPEF)
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}

# the port budgets take the mean arrival over every register of both levels
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# the register files have a typical view only, so they carry twice the derate, as in the partition
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# report text of a command run in the caller's scope
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

set figures [open $stem.figures w]
puts $figures "corner $corner"
puts $figures "top_netlist $::env(TOP_NETLIST)"
puts $figures "top_spef [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}]"
puts $figures "partitions [llength $partitions]"

# shift holds test_mode and scan_en high at both levels, as the partition's own shift constraints do.
# The top's case analysis reaches the partitions only through the top's buffers, so every clock gate
# and scan flop is counted to show that it did.
if {$mode eq "shift"} {
  puts $figures "mode $mode"
  foreach {name pattern} {clock_gates_open ICG* scan_enables_high SDFH*} {
    set cells [get_cells -hierarchical -filter "ref_name =~ $pattern"]
    set held 0
    set counted 0
    foreach cell $cells {
      if {[string match *spare_* [get_full_name $cell]]} continue
      incr counted
      if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SE]] eq "1"} {
        incr held
      }
    }
    puts $figures "$name $held $counted"
  }

  # spare flops are in no chain until a change uses them, so their scan enable stays tied low
  set spares [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set low 0
  set counted 0
  foreach cell $spares {
    if {![string match *spare_* [get_full_name $cell]]} continue
    incr counted
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SE]] eq "0"} {
      incr low
    }
  }
  puts $figures "spare_flops_held_low $low $counted"
}

# whole plane
foreach {side name} {max setup min hold} {
  set text [capture { report_worst_slack -$side -digits 2 }]
  regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst
  set text [capture { report_tns -$side -digits 2 }]
  regexp {tns \S+ (-?[0-9.]+)} $text -> total
  puts $figures "${name}_wns_ps $worst"
  puts $figures "${name}_tns_ps $total"
}

# worst path of each class, from the worst path to every endpoint. A class names the level of the
# start and of the end (top, or the partition instance); ports count as the top.
proc level {pin} {
  if {[regexp {^(u_port[0-7])/} [get_full_name $pin] -> owner]} {
    return $owner
  }
  return top
}

# a scan hop ends on a scan flop's SI, a lockup latch or a scan_out port
proc scan_hop {pin} {
  regexp {(/SI|scan_lockup_[0-9]+/D|^scan_out\[[0-9]+\])$} [get_full_name $pin]
}

# every endpoint's worst hold path across the boundary, for the comparison with the views
# (scripts/view_flat.py): class, endpoint, startpoint, slack
set endpoints [open $stem.endpoints w]
foreach side {max min} {
  set worst {}
  set failing {}
  set scan_worst {}
  set scan_failing {}
  set boundary {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set from [level $start]
    set to [level $finish]
    if {$from eq "top" && $to eq "top"} {
      set class within_top
    } elseif {$from eq $to} {
      set class within_partition
    } elseif {$from eq "top"} {
      set class top_to_partition
    } elseif {$to eq "top"} {
      set class partition_to_top
    } else {
      set class partition_to_partition
    }
    set slack [get_property $end slack]
    if {$slack < 0} {
      dict incr failing $class
    }
    if {$side eq "min" && $from ne $to} {
      puts $endpoints [format "%s %s %s %.2f" $class [get_full_name $finish] [get_full_name $start] $slack]
    }
    # each partition's boundary, the paths into it and out of it
    foreach {owner way} [list $to in $from out] {
      if {$owner eq "top" || $from eq $to} continue
      if {![dict exists $boundary $owner,$way] || $slack < [dict get $boundary $owner,$way]} {
        dict set boundary $owner,$way $slack
      }
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $finish $from $to]
    }
    if {$mode eq "shift" && [scan_hop $finish]} {
      if {$slack < 0} {
        dict incr scan_failing scan_$class
      }
      if {![dict exists $scan_worst scan_$class] || $slack < [lindex [dict get $scan_worst scan_$class] 0]} {
        dict set scan_worst scan_$class [list $slack $start $finish $from $to]
      }
    }
  }
  set classes {top_to_partition partition_to_top partition_to_partition within_partition within_top}
  if {$mode eq "shift"} {
    set worst [dict merge $worst $scan_worst]
    set failing [dict merge $failing $scan_failing]
    lappend classes {*}[lmap class $classes { string cat scan_ $class }]
  }
  foreach key [lsort [dict keys $boundary]] {
    lassign [split $key ,] owner way
    puts $figures [format "boundary_%s_%s_%s %.2f" $side $owner $way [dict get $boundary $key]]
  }
  foreach class $classes {
    if {![dict exists $worst $class]} {
      puts $figures "path $side $class none"
      continue
    }
    lassign [dict get $worst $class] slack start finish from to
    set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts $figures [format "path %s %s %.2f %d %s %s %s %s" $side $class $slack $count $from $to \
      [get_full_name $start] [get_full_name $finish]]
    set text [capture {
      report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded -digits 2
    }]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      error "no report of the worst $side path of $class"
    }
    set report [open $stem.$side.$class.rpt w]
    puts $report $text
    close $report
  }
}
close $endpoints

# scan ports against the shift budgets, with the clocks that launch and capture at each
if {$mode eq "shift"} {
  foreach name [lsort -dictionary [lmap port [get_ports {scan_in* scan_out*}] { get_full_name $port }]] {
    set port [get_ports $name]
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set path [lindex [find_timing_paths $way $port -path_delay $side] 0]
      if {$path eq ""} {
        puts $figures "port $side $name none"
        continue
      }
      puts $figures [format "port %s %s %.2f %s %s %s %s" $side $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# clock network of core_clk from its port: each net that a buffer, inverter or clock gate drives,
# down to the partitions' clock pins and the top's registers
proc follow_clock {net} {
  global tree sinks partition_pins
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[regexp {^(u_port[0-7])/core_clk$} $name -> owner]} {
      lappend partition_pins($owner) $pin
      dict lappend tree $net partition
      continue
    }
    set cell [get_cells -of_objects $pin]
    set driven {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend driven [get_nets -of_objects $output]
      }
    }
    if {![llength $driven]} {
      dict lappend tree $net sink
      continue
    }
    foreach child $driven {
      dict lappend tree $net [list net $child $pin]
      follow_clock $child
    }
  }
}

# what a net feeds: 1 for top registers, 2 for partitions, 3 for both
proc feeds {net} {
  global tree
  set kind 0
  foreach item [dict get $tree $net] {
    switch [lindex $item 0] {
      sink { set kind [expr {$kind | 1}] }
      partition { set kind [expr {$kind | 2}] }
      net { set kind [expr {$kind | [feeds [lindex $item 1]]}] }
    }
  }
  return $kind
}

# the top's tap is the input of the one cell whose net feeds the top's registers and no partition;
# a top register on a net shared with the partitions hangs on the H-tree itself
proc top_taps {net} {
  global tree
  set taps {}
  if {[feeds $net] != 3} {
    return {}
  }
  foreach item [dict get $tree $net] {
    switch [lindex $item 0] {
      sink { lappend taps register }
      net {
        set child [lindex $item 1]
        switch [feeds $child] {
          1 { lappend taps [lindex $item 2] }
          3 { lappend taps {*}[top_taps $child] }
        }
      }
    }
  }
  return $taps
}

proc middle_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# arrival of the clock's rising edge at a pin of the tree, which an inverter ahead of it shows as a fall
proc edge_arrival {pin} {
  set text [capture { report_arrival -digits 2 $pin }]
  if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]
      || [regexp {\(core_clk \^\) r [-:]+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no arrival of core_clk at [get_full_name $pin]"
}

# a branch runs on through single repeaters; its tap is the input of the first cell that fans out,
# which is the root of that level's own tree, or of the first cell behind the H-tree's own
# (clk_htree_*, clk_top_tap), since delay buffers there belong to the top's tree
proc branch_end {pin} {
  global tree
  while 1 {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match clk_htree_* $cell] && $cell ne "clk_top_tap"} {
      return $pin
    }
    set children [dict get $tree [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]]
    if {[llength $children] != 1 || [lindex $children 0 0] ne "net"} {
      return $pin
    }
    set pin [lindex $children 0 2]
  }
}

set tree {}
set root [get_nets core_clk]
follow_clock $root
foreach name $partitions {
  if {![info exists partition_pins($name)]} {
    puts $figures "tap $name none"
    continue
  }
  # the partition's own tree starts at the first cells inside its pin
  set inner [get_pins -of_objects [get_nets $name/core_clk] -filter "direction == input"]
  set inner [lsearch -all -inline -not -regexp [lmap pin $inner { get_full_name $pin }] {^u_port[0-7]/core_clk$}]
  set latest [tcl::mathfunc::max {*}[lmap pin $inner { edge_arrival [get_pins $pin] }]]
  puts $figures [format "tap %s %.2f %s" $name $latest [lindex $inner 0]]
}
set taps [top_taps $root]
set hung [llength [lsearch -all $taps register]]
set cells [lsearch -all -inline -not $taps register]
if {[llength $cells] == 1 && $hung == 0} {
  set pin [branch_end [lindex $cells 0]]
  puts $figures [format "tap top %.2f %s" [edge_arrival $pin] [get_full_name $pin]]
} else {
  puts $figures "tap top none [llength $cells] branches, $hung registers on the shared tree"
}

# insertion and skew over the flops of each clock, from the middle of the early and late arrivals
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set count 0
  set latest 0.0
  set least ""
  set most ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set middle [middle_arrival $pin]
    set late [get_property $pin arrival_max_rise]
    if {$least eq "" || $middle < $least} { set least $middle; set least_pin [get_full_name $pin] }
    if {$most eq "" || $middle > $most} { set most $middle; set most_pin [get_full_name $pin] }
    if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
    incr count
  }
  if {!$count} {
    puts $figures "clock $clock_name none"
    continue
  }
  puts $figures [format "clock %s flops %d insertion %.2f %s" $clock_name $count $latest $latest_pin]
  puts $figures [format "clock %s flops %d skew %.2f %s %.2f %s %.2f" $clock_name $count [expr {$most - $least}] \
    $least_pin $least $most_pin $most]
}

puts $figures "end"
close $figures
