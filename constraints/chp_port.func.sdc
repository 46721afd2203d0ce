# times in ps, loads in fF (the standard cells' units)
set period 1176.0

# clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# ocv
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the register files have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# modes
# functional mode holds the scan enable and the clock gates' test enable low. The flow leaves both
# free (SCAN_FREE set), so that the shift paths get hold repair in the same run.
if {![info exists ::env(SCAN_FREE)]} {
  # scan_en is 0 in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# port groups
set top_inputs [get_ports {req_credit cmd_* fwd_* mrsp_* xin_grant_* xout_valid xout_data* xout_perr xout_ctl* cfg_*}]
set top_outputs [get_ports {req_valid req_opcode* req_tag* req_addr* req_slot* wake_* srsp_* done_* xin_req* xin_valid xin_data* xin_perr xin_ctl* xout_credit sts_*}]
set link_inputs [get_ports {lnk_rx_*_valid lnk_rx_*_data* lnk_rx_dat_ctl* lnk_tx_*_credit}]
set link_outputs [get_ports {lnk_rx_*_credit lnk_tx_*_valid lnk_tx_*_data* lnk_tx_dat_ctl* lnk_ready}]
set test_inputs [get_ports {scan_en test_mode}]

# drivers and loads
# the partition's timing views are written without drivers, which the top's own cells replace
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n scan_in*}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $top_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
}
set_load 4.0 $top_outputs
set_load 2.0 $link_outputs
set_load 4.0 [get_ports scan_out*]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# top-facing ports and reset
set_input_delay {*}$outside -max [expr {0.70 * $period}] $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# link ports
set_input_delay {*}$outside -max 460.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 460.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# test ports
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
# scan_en and test_mode are static while the functional clock runs. When the flow leaves them free it
# times them from the pin, so that the scan enable tree is built short.
set_input_delay {*}$outside -max 0.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
# scan_out leaves a lockup latch that opens on the falling edge, so its budget counts from that edge
set_output_delay {*}$outside -clock_fall -max [expr {0.70 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports scan_out*]
