set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(THREADS)
file mkdir $build/reports
source flow/lib/spares.tcl

# one corner from FLOW_LIBS, or with FLOW_CORNERS each corner from FLOW_LIBS_<corner>
proc read_libraries {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  if {![info exists ::env(FLOW_CORNERS)]} {
    foreach lib $::env(FLOW_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_corners {} {
  if {[info exists ::env(FLOW_CORNERS)]} {
    return $::env(FLOW_CORNERS)
  }
  return {}
}

# counts SDC lines that match nothing, since the timer only warns of them
proc read_constraints {} {
  global sdc_file unmatched_constraints
  with_output_to_variable log { read_sdc $sdc_file }
  puts -nonewline $log
  set unmatched_constraints [regexp -all -line {not found|matches nothing|no objects} $log]
  source $::platform/setRC.tcl
}

# a script given as parasitics runs before the constraints are read, since port budgets after the
# clock tree take the mean clock arrival of the layout as timed then
proc load_stage {stage {parasitics {}}} {
  global design build
  read_libraries
  read_db $build/$stage.odb
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  read_constraints
}

proc save_stage {stage} {
  global design build
  write_db $build/$stage.odb.part
  file rename -force $build/$stage.odb.part $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc report_stage {stage} {
  global build
  set report $build/reports/$stage
  report_design_area > $report.area.rpt
  report_cell_usage > $report.cells.rpt
  report_worst_slack -max -digits 1 > $report.wns.rpt
  report_tns -digits 1 >> $report.wns.rpt
  report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
  report_counts $report.counts.rpt
  spare_check $stage
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_hold $report
  }
}

# worst setup and hold slack of each corner, {corner {setup S hold H}}; the corner is "all" in a
# session of one corner
proc corner_slacks {} {
  set corners [flow_corners]
  if {![llength $corners]} {
    set corners all
  }
  set found {}
  foreach corner $corners {
    set scene [expr {$corner eq "all" ? {} : [list -scene $corner]}]
    foreach {side name} {max setup min hold} {
      with_output_to_variable text { report_checks -path_delay $side {*}$scene -format end -group_path_count 1 -digits 1 }
      set slack [lindex [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \([A-Z]+\)} $text] 1]
      dict set found $corner $name $slack
    }
  }
  return $found
}

# slacks by corner once the tree is built, and the hold paths
proc report_hold {report} {
  set out [open $report.corners.rpt w]
  dict for {corner slacks} [corner_slacks] {
    dict for {name slack} $slacks {
      puts $out [format "%-6s %-6s %s" $corner $name $slack]
    }
  }
  close $out
  report_checks -path_delay min -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.hold.rpt
  report_clock_arrivals $report.clock.rpt [get_name [lindex [all_clocks] 0]]
}

# rising-edge arrival at each register clock pin, midway between early and late, by corner: fewest,
# mean and most, and the spread. Register files are left out.
proc report_clock_arrivals {file clock} {
  set corners [flow_corners]
  if {![llength $corners]} {
    set corners all
  }
  set out [open $file w]
  foreach corner $corners {
    set scene [expr {$corner eq "all" ? {} : [list -scene $corner]}]
    set times {}
    set macros [lmap inst [block_instances] { $inst getName }]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
      with_output_to_variable text { report_arrival {*}$scene -digits 2 $pin }
      if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-6s registers %d  insertion %.1f to %.1f ps, mean %.1f  spread %.1f ps" \
      $corner [llength $times] $least $most $mean [expr {$most - $least}]]
  }
  close $out
}

# cells by kind; taps and endcaps are counted apart, as sign-off leaves them out of the cell count
proc report_counts {file} {
  set counts [dict create cells 0 area 0.0 taps 0 macros 0 flops 0 latches 0 clock_gates 0 buffers 0 \
    hold_buffers 0 hold_area 0.0 clock_buffers 0 fillers 0 spares 0 spare_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr counts taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fillers
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold_buffers
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock_buffers
    }
    switch -glob $name {
      SDFH* - DFF* { dict incr counts flops }
      DLL* - DHL* { dict incr counts latches }
      ICG* { dict incr counts clock_gates }
      BUF* - INV* { dict incr counts buffers }
    }
  }
  set out [open $file w]
  dict for {key value} $counts {
    puts $out [format "%-13s %s" $key [expr {[string match *area $key] ? [format %.1f $value] : $value}]]
  }
  close $out
}

# instances whose master is a block, such as the register files
proc block_instances {{pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# one pin group on one edge, within begin..end um along it
proc pin_region {edge begin end patterns} {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
}

# static drop from the block's supply pins, with every input toggling at the given rate; an estimate
# until the workload's activity is read
proc report_ir_drop {stage supply activity} {
  global build
  set_power_activity -input -activity $activity
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  with_output_to_variable text {
    report_power
    analyze_power_grid -net VDD
    analyze_power_grid -net VSS
  }
  set out [open $build/reports/$stage.ir.rpt w]
  puts $out $text
  close $out
}
