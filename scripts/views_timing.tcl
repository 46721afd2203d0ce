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

# every top endpoint's worst hold path from a partition, for the comparison with the flat session
# (scripts/view_flat.py): endpoint, startpoint, slack
if {[info exists ::env(VIEW_ENDPOINTS)] && $::env(VIEW_ENDPOINTS) ne ""} {
  set channel [open $::env(VIEW_ENDPOINTS) w]
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[string match u_port* $start] && ![string match u_port* $finish]} {
      puts $channel [format "%s %s %.2f" $finish $start [get_property $end slack]]
    }
  }
  close $channel
}
