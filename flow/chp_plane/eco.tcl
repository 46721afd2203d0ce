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

# hold on the routed clocks. Global routes had put the H-tree's taps 36 to 61 ps apart where the
# routed tree has 11 to 23, so the link inputs that global routing had repaired missed hold again
# once routed, by 17.6 ps at the fast corner. A round can shift the port buffers in the strips to
# make room, which moved one link input from +5 to -10 ps, so rounds go on until hold is met.
remove_fillers
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set snapshot [plane_cell_snapshot]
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
  puts "eco: round $round leaves hold at $hold ps"
  if {$hold >= 0} break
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
