source flow/chp_port/setup.tcl

# one corner a session, since a session of several gives every view the slow clock-to-output; the
# SDC leaves out its drivers here, whose delay the view would otherwise carry in every arc
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set ::clock_tree_built 1
set ::timing_view 1
load_stage $::env(VIEW_STAGE) {extract_parasitics -for_timing -ext_model_file $extraction_rules}
extract_parasitics -for_timing -ext_model_file $extraction_rules

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.part
file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib
report_clock_latency > $build/reports/views.$corner.latency.rpt
report_hold $build/reports/views.$corner

# the abstract once, with the slow view; make cuts the ways to its pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.covered.lef.part
  file rename -force $views/$design.covered.lef.part $views/$design.covered.lef
}
