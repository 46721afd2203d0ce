source flow/chp_port/setup.tcl

load_stage place_dp
set_dont_use $dont_use
set block [ord::get_db_block]

spare_insert $spare_share $spare_growth $spare_group $spare_tie [[$block findBTerm core_clk] getNet] \
  $spare_bin $spare_pitch $spare_near $spare_focus $spare_halo
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

spare_report $build/reports/spares.rpt $spare_region $spare_near 0
estimate_parasitics -placement
report_stage spares
save_stage spares
