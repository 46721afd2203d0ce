source flow/chp_port/setup.tcl

set stage $::env(STAGE)

if {$stage eq "place_gp"} {
  load_stage pdn
  set_dont_use $dont_use

  # first placement orders the chains by location
  global_placement -density $place_density -skip_initial_place
  set chains [scan_stitch $scan_chains scan_in scan_out core_clk $lockup_master $scan_avoid_last]
  global_connect

  # chain lengths, which the top's stitching reads
  set report [open $build/reports/scan_chains.rpt w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $report "chain $chain: [llength [lindex $chains $chain]] flops"
  }
  close $report

  global_placement -timing_driven -density $place_density
  report_stage place_gp
  save_stage place_gp
}

if {$stage eq "place_dp"} {
  load_stage place_gp
  set_dont_use $dont_use
  estimate_parasitics -placement

  # every switching port meets a buffer, which later repairs may size but not take out
  buffer_ports
  set_dont_touch [get_cells -of_objects [get_nets -of_objects [all_inputs]] -filter "ref_name =~ BUF*"]
  set_dont_touch [get_cells -of_objects [get_nets -of_objects [all_outputs]] -filter "ref_name =~ BUF*"]

  # slew, load and fanout first, which also builds the scan enable tree
  repair_design
  repair_timing -setup -skip_pin_swap
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  report_ir_drop place_dp $supply_voltage $input_activity
  report_stage place_dp
  save_stage place_dp
}
