set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(THREADS)
file mkdir $build/reports

proc read_libraries {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# counts SDC lines that match nothing, since the timer only warns of them
proc read_constraints {} {
  global sdc_file unmatched_constraints
  with_output_to_variable log { read_sdc $sdc_file }
  puts -nonewline $log
  set unmatched_constraints [regexp -all -line {not found|matches nothing|no objects} $log]
  source $::platform/setRC.tcl
}

proc load_stage {stage} {
  global design build
  read_libraries
  read_db $build/$stage.odb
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
}

# cells by kind; taps and endcaps are counted apart, as sign-off leaves them out of the cell count
proc report_counts {file} {
  set counts [dict create cells 0 area 0.0 taps 0 macros 0 flops 0 latches 0 clock_gates 0 buffers 0]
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
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    switch -glob $name {
      SDFH* - DFF* { dict incr counts flops }
      DLL* - DHL* { dict incr counts latches }
      ICG* { dict incr counts clock_gates }
      BUF* - INV* { dict incr counts buffers }
    }
  }
  set out [open $file w]
  dict for {key value} $counts {
    puts $out [format "%-12s %s" $key [expr {$key eq "area" ? [format %.1f $value] : $value}]]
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
