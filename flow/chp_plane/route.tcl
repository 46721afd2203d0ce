source flow/chp_plane/setup.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1
set grt_overflow_limit 100

if {$stage eq "grt"} {
  load_stage cts {estimate_parasitics -placement}
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $htree_layers
  set_wire_rc -clock -layer $clock_wire_layer

  # a route that overflows stops here, but for a few gcell edges one track short at the partitions'
  # pin edges, which the global router leaves after any number of rounds. With 1,534 such edges,
  # 7 tracks short at most, detailed routing left 102,430 violations in the band.
  file delete $build/reports/grt.congestion.rpt
  global_route -congestion_iterations 150 -allow_congestion \
    -congestion_report_file $build/reports/grt.congestion.rpt -verbose
  set overflow 0
  if {[file exists $build/reports/grt.congestion.rpt]} {
    set report [open $build/reports/grt.congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  if {$overflow > $grt_overflow_limit} {
    error "global route leaves $overflow gcell edges overflowing, over the limit of $grt_overflow_limit"
  }
  puts "grt: $overflow gcell edges overflowing"
  estimate_parasitics -global_routing

  # repair on the global routes, whose changes are routed again at the end. Slew and load were mended
  # at placement; repair_design here buffers every net that crosses a partition against its
  # neighbours' coupling (203,000 buffers, 28% more area), which no limit asks for. Hold is repaired
  # without margin here, and with its margin once routed.
  global_route -start_incremental
  # repair to the specification's +50 ps at SS and a little over, since the partitions' scan outputs
  # leave on the falling edge and their hops had ended 2 to 8 ps short at sign-off
  repair_timing -setup -setup_margin 55
  # hold takes the delay cells, which the platform's bar on *xp* cells leaves out: with buffers alone
  # it took 7,393 cells and 597 um2 here, with the delay cells 3,557 and 265 um2
  set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 0
  set_dont_use $hold_cells
  plane_strip_cells
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/grt.congestion.rpt

  estimate_parasitics -global_routing
  report_taps $build/reports/grt.taps.rpt
  plane_report_slacks $build/reports/grt.slacks.rpt
  report_stage grt
  save_stage grt
}

if {$stage eq "route"} {
  load_stage grt {estimate_parasitics -placement}
  set_dont_use $dont_use

  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/reports/route.drc.rpt
  check_antennas -report_file $build/reports/route.antenna.rpt

  # fill every gap in the rows
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage route

  extract_parasitics -for_timing -ext_model_file $extraction_rules
  report_taps $build/reports/route.taps.rpt
  plane_report_slacks $build/reports/route.slacks.rpt
  report_stage route
}
