source flow/chp_port/setup.tcl

load_stage spares
set_dont_use $dont_use
estimate_parasitics -placement

# one tree from core_clk for flops, clock gates and register files
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

# the top's registers stood up to 15 ps after these at FF (run P21), where each ps costs the paths from
# the partitions into the top about 200 hold cells. One buffer ahead of the root puts this tree 9.8 ps
# later at FF and 21.6 ps at SS. It stands beside the root, so that the port's wire keeps its driver.
set clock_port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set root [[lindex [$clock_port_net getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net [$clock_port_net getName] -buffer_cell $clock_delay_buffer -buffer_name clkdelay \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# the register files hang on leaves of the register tree. A tree of their own would clock them far
# from the flops that they exchange data with, so each clock pin must arrive within the skew limit
# of the registers' mean at the slow corner.
set mean [mean_clock_arrival core_clk slow]
foreach macro [block_instances] {
  foreach pin $clock_macro_pins {
    with_output_to_variable text { report_arrival -scene slow -digits 1 [$macro getName]/$pin }
    regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
    set offset [expr {($early + $late) / 2 - $mean}]
    puts [format "clock: %s/%s at %.1f ps, %+.1f ps from the registers' mean" [$macro getName] $pin [expr {($early + $late) / 2}] $offset]
    if {abs($offset) > $clock_skew_limit} {
      error "[$macro getName]/$pin is clocked [format %.1f $offset] ps from the registers' mean"
    }
  }
}

# setup, then hold at both corners
repair_timing -setup -skip_pin_swap
# hold takes the delay cells, which the platform's bar on *xp* cells leaves out
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/cts.skew.rpt
foreach corner [flow_corners] {
  report_clock_skew -scene $corner >> $build/reports/cts.skew.rpt
  report_clock_latency -scene $corner >> $build/reports/cts.skew.rpt
}
report_stage cts
save_stage cts
