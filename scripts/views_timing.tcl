# a level timed from its hand-off views alone, as an integrator's timer reads them
set views $::env(VIEWS)
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$level/$level.v
link_design $level
read_sdc $views/$level/$level.$mode.sdc
read_spef $views/$level/${level}_$corner.spef

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "timing %s %s %s setup %.1f ps hold %.1f ps" $level $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
