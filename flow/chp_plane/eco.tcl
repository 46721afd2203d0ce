source flow/chp_plane/setup.tcl

# the routed plane is timed on its extracted wires at both corners, the hold that the routed clocks
# miss is repaired and routed, and the stage writes the final database, DEF and netlist
set ::clock_tree_built 1
load_stage route {extract_parasitics -for_timing -ext_model_file $extraction_rules}
set_dont_use $dont_use
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R}]
set_routing_layers -signal $signal_layers -clock $htree_layers
set_wire_rc -clock -layer $clock_wire_layer

# violations in the router's report, none where it wrote none
proc drc_count {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# the H-tree's trim, chosen on sign-off's parasitics by make chp_plane-trim
source flow/chp_plane/htree_trim.tcl
foreach name $htree_trim {
  unset_dont_touch [get_cells $name]
  replace_cell $name $htree_slower_inverter
  set_dont_touch [get_cells $name]
}

# hold on the routed clocks. Global routes had put the H-tree's taps 36 to 61 ps apart where the
# routed tree has 11 to 23, so the link inputs that global routing had repaired missed hold again
# once routed, by 17.6 ps at the fast corner. A round can shift the port buffers in the strips to
# make room, which moved one link input from +5 to -10 ps, so rounds go on until hold is met.
# Flat timing counts the link inputs' budget from the mean arrival over every register, which the
# partitions' registers dominate, where the top's own timing on the partitions' views sees the top's
# registers alone. Where the top's registers stand after the partitions' at FF, the link inputs
# reach the partitions' registers earlier flat than here (run P14: -8.6 ps flat against +6.0 ps here,
# the means 17.2 ps apart), and their minimum input delay is lowered by that offset for the repair.
# Sign-off times hold at FF in a session of that corner alone, whose constraints count the link
# ports' budgets from the register nearest the mean at FF. This session's constraints take the one
# nearest the means of both corners, which stood 2.3 ps later at FF (run P20), so the minimum budgets
# are given again from sign-off's register, and the tighter of the two is repaired. Picked on this
# extraction, that register still stood 1.7 ps after the one that sign-off picks on its own (run P21),
# and the link inputs' budget allows for that.
set link_offset [expr {max(0.0, [top_mean fast] - [partition_mean fast]) + $eco_link_allowance}]
puts [format "eco: top registers %+.1f ps from the partitions' at FF" [expr {[top_mean fast] - [partition_mean fast]}]]
set fast_sinks [dict get [::clock_arrival::sinks core_clk] fast]
set fast_mean [::clock_arrival::mean $fast_sinks]
set fast_reference [lindex [lsort -real -index 1 [lmap {pin time} $fast_sinks { list $pin [expr {abs($time - $fast_mean)}] }]] 0 0]
puts "eco: link budgets at FF count from [get_full_name $fast_reference]"
set link_inputs [get_ports {lnk*_rx_*_valid lnk*_rx_*_data* lnk*_rx_dat_ctl* lnk*_tx_*_credit}]
set link_outputs [get_ports {lnk*_rx_*_credit lnk*_tx_*_valid lnk*_tx_*_data* lnk*_tx_dat_ctl* lnk*_ready}]
set_input_delay -add_delay -clock core_clk -reference_pin $fast_reference -min [expr {-$link_offset}] $link_inputs
set_output_delay -add_delay -clock core_clk -reference_pin $fast_reference -min 0.0 $link_outputs

# Hold cells are weak, and one that legalizing had moved 50 um from the cell it drives reached 375 ps of
# slew at SS against the library's 320 (run P15). After each routed round such a cell takes the buffer
# of its width, and the next round repairs hold and routes again; repair_design here would have
# rebuilt 489 nets for the six slews it found.
set weak_cells {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  HB3xp67_ASAP7_75t_R BUFx3_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set slew_limit 288.0
proc slow_hold_cells {} {
  global weak_cells slew_limit
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || ![dict exists $weak_cells [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin slew_max] > $slew_limit} { lappend found $inst }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load slew_max] > $slew_limit} { lappend found $inst }
    }
  }
  return [lsort -unique $found]
}

remove_fillers
set slow_cells {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set snapshot [plane_cell_snapshot]
  foreach inst $slow_cells {
    set master [dict get $weak_cells [[$inst getMaster] getName]]
    puts "eco: [$inst getName] drives a slew over $slew_limit ps and becomes $master"
    replace_cell [$inst getName] $master
  }
  global_route -start_incremental
  # hold takes the delay cells, as at global route
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells
  plane_strip_cells
  detailed_placement
  plane_unroute_changed $snapshot
  global_route -end_incremental -congestion_report_file $build/reports/eco.congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/reports/eco.drc.rpt
  # a route that leaves a knot among the strips' port buffers is called again, and goes on from its
  # wires: one short on M3 beside port 5's pins was left after the second round
  for {set call 1} {$call <= 2 && [drc_count $build/reports/eco.drc.rpt] > 0} {incr call} {
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $build/reports/eco.drc.rpt
  }
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set hold [plane_worst_hold]
  set slow_cells [slow_hold_cells]
  puts "eco: round $round leaves hold at $hold ps and [llength $slow_cells] hold cells with slow edges"
  if {$hold >= 0 && ![llength $slow_cells]} break
}

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
file mkdir $build/final
foreach kind {odb def v} {
  file copy -force $build/eco.$kind $build/final/$design.$kind
}
report_taps $build/reports/eco.taps.rpt
plane_report_slacks $build/reports/eco.slacks.rpt
report_stage eco
