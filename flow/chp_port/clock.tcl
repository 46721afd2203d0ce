source flow/chp_port/setup.tcl

load_stage place_dp
set_dont_use $dont_use
estimate_parasitics -placement

# the tree is routed on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/cts.skew.rpt
report_stage cts
save_stage cts
