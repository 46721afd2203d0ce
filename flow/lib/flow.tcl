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
