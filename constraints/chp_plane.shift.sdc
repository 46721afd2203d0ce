# times in ps, loads in fF (the standard cells' units)
set period 10000.0
set ahb_period 10000.0

# clocks
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 30.0 [get_clocks ahb_clk]
set_clock_uncertainty -hold 10.0 [get_clocks ahb_clk]

# ocv
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# modes
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in every test mode, which holds the clock gates open and the reset synchronizers
# out of reset
set_case_analysis 1 [get_ports test_mode]

# port groups
set link_inputs [get_ports {lnk*_rx_*_valid lnk*_rx_*_data* lnk*_rx_dat_ctl* lnk*_tx_*_credit}]
set link_outputs [get_ports {lnk*_rx_*_credit lnk*_tx_*_valid lnk*_tx_*_data* lnk*_tx_dat_ctl* lnk*_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set reset_inputs [get_ports {core_rst_n ahb_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ahb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $link_inputs $ahb_inputs $reset_inputs [get_ports {scan_en test_mode scan_in*}]]
set_load 2.0 $link_outputs
set_load 4.0 [concat $ahb_outputs [get_ports {irq scan_out*}]]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_ahb [at_mean_arrival ahb_clk]

# every port takes half the shift period, since outputs toggle as the chains shift. Chain 9 shifts on
# ahb_clk, the others on core_clk.
set ahb_scan_in [get_ports {scan_in[9]}]
set ahb_scan_out [get_ports {scan_out[9]}]
set core_inputs $link_inputs
set core_outputs [concat $link_outputs [get_ports irq]]
set core_scan_out {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.5 * $period}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_input_delay {*}$outside_ahb -max [expr {0.5 * $ahb_period}] [concat $ahb_inputs $ahb_scan_in]
set_input_delay {*}$outside_ahb -min 0.0 [concat $ahb_inputs $ahb_scan_in]
set_output_delay {*}$outside_ahb -max [expr {0.5 * $ahb_period}] $ahb_outputs
set_output_delay {*}$outside_ahb -min 0.0 $ahb_outputs
# every chain ends on a lockup latch that opens on the falling edge, so scan_out counts from that edge
set_output_delay {*}$outside -clock_fall -max [expr {0.5 * $period}] $core_scan_out
set_output_delay {*}$outside -clock_fall -min 0.0 $core_scan_out
set_output_delay {*}$outside_ahb -clock_fall -max [expr {0.5 * $ahb_period}] $ahb_scan_out
set_output_delay {*}$outside_ahb -clock_fall -min 0.0 $ahb_scan_out

# the crossings between the register port and the core keep their functional bound of one core
# period in shift, where the two clocks stay asynchronous.
set core_period 1176.0
set ahb_request [get_cells u_ahb_slave.hs_req*]
set core_acknowledge [get_cells u_csr.hs_ack*]
set request_sync [get_pins u_csr.u_req_sync.stage1*/D]
set acknowledge_sync [get_pins u_ahb_slave.u_ack_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from $ahb_request -to $request_sync
set_false_path -hold -from $ahb_request -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from $core_acknowledge -to $acknowledge_sync
set_false_path -hold -from $core_acknowledge -to $acknowledge_sync
# the held buses are bounded only where they cross, so their paths inside their own clock stay timed
set ahb_held [get_cells {u_ahb_slave.hs_addr* u_ahb_slave.hs_write* u_ahb_slave.hs_wdata*}]
set core_held [get_cells {u_csr.hs_rdata* u_csr.hs_error*}]
set_max_delay $core_period -ignore_clock_latency -from $ahb_held -to [get_clocks core_clk]
set_false_path -hold -from $ahb_held -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks ahb_clk]
set_false_path -hold -from $core_held -to [get_clocks ahb_clk]
