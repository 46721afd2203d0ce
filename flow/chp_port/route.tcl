source flow/chp_port/setup.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1

if {$stage eq "grt"} {
  load_stage cts {estimate_parasitics -placement}
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers

  # a route that overflows stops here
  global_route -congestion_report_file $build/reports/grt.congestion.rpt -verbose
  estimate_parasitics -global_routing

  # repair on the global routes, whose changes are routed again at the end
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap
  set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/grt.congestion.rpt

  estimate_parasitics -global_routing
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

  extract_parasitics -for_timing -ext_model_file $extraction_rules
  report_stage route
  save_stage route
}
