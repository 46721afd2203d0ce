source flow/chp_plane/setup.tcl
source flow/lib/modes.tcl

set ::clock_tree_built 1
read_libraries
read_final $::env(VIEW_LAYOUT)
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_mode_constraints $::env(VIEW_MODE_SDCS) $::env(VIEW_DIR) $build/reports/modes.rpt
