source flow/chp_plane/setup.tcl

set stage $::env(STAGE)

if {$stage eq "place_gp"} {
  load_stage pdn
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers

  # a buffer at every port; test_mode is under case analysis, which buffer_ports leaves out
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
  set block [ord::get_db_block]
  foreach port {test_mode} {
    insert_buffer -net [[$block findBTerm $port] getNet] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${port}_input -net_name ${port}_buffered
  }

  global_placement -timing_driven -routability_driven -density $place_density
  report_stage place_gp
  save_stage place_gp
}

if {$stage eq "place_dp"} {
  load_stage place_gp
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
  estimate_parasitics -placement

  repair_design
  repair_timing -setup -skip_pin_swap
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  report_stage place_dp
  save_stage place_dp
}
