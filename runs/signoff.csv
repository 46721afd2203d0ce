name,figure,value
chp_plane,bench_line_cycles,8.163
chp_plane,bench_peak_occupancy,26
chp_plane,bench_request_cycles,1
chp_plane,bench_response_latency_cycles,6
chp_plane,bench_slow_request_cycles,1.237
chp_plane,bench_snoop_latency_cycles,8
chp_plane,cell_area_um2,8191.48
chp_plane,core_area_um2,134722
chp_plane,die_area_um2,135000
chp_plane,excepted_endpoints,356
chp_plane,exceptions,24
chp_plane,hold_slack_ns,0.007153
chp_plane,max_delays_ns,1.176
chp_plane,multicycles,3
chp_plane,period_ns,1.176
chp_plane,power_mw,163.644
chp_plane,setup_slack_ns,0.05751
chp_plane,synth_cells,34330
chp_plane,timed_endpoints,42146
chp_plane,wire_length_um,777983
chp_port,bench_line_cycles,8.163
chp_port,bench_peak_occupancy,26
chp_port,bench_request_cycles,1
chp_port,bench_response_latency_cycles,6
chp_port,bench_slow_request_cycles,1.237
chp_port,bench_snoop_latency_cycles,8
chp_port,cell_area_um2,4220.05
chp_port,core_area_um2,9765.39
chp_port,die_area_um2,9765.39
chp_port,excepted_endpoints,0
chp_port,exceptions,4
chp_port,hold_slack_ns,0.006989
chp_port,period_ns,1.176
chp_port,power_mw,18.5935
chp_port,setup_slack_ns,0.085526
chp_port,synth_cells,17819
chp_port,timed_endpoints,28706
chp_port,wire_length_um,147009
