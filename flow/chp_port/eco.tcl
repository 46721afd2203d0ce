source flow/chp_port/setup.tcl

# an edit script on a saved stage, legalized and saved as the stage eco
load_stage $::env(ECO_FROM)
set_dont_use $dont_use
source $::env(ECO_SCRIPT)
global_connect
detailed_placement
check_placement -verbose

report_stage eco
save_stage eco
