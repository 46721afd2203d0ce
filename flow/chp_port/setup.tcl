source flow/lib/flow.tcl
source flow/lib/scan.tcl

# outline
# the first synthesis gives 3,361 um2 of cells and 1,330 um2 of register files; scan flops add 536 um2
# (7,358 flops) and taps 37 um2, so a square of 98.82 um (366 rows) holds them at 54%
set die_width 98.82
set die_height 98.82
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# register files
# pairs stand in columns at the west (ingress) and east (egress) edges, pin edges inward;
# the fakeregfile pins are on its west edge, so the west column is mirrored
set macro_halo 2.0
set pair_height 67.2
set pair_bottom [expr {round(($die_height - $pair_height) / 2 / $row_height) * $row_height}]
set ingress_pattern *ibuf*
set egress_pattern *ebuf*
set store_pattern *pend*
# the store stands against the crossbar edge east of the middle, pin edge toward the middle,
# so that the wake path stays short and the clock pin keeps the middle of the edge
set store_x 64.5

# routing
set min_layer M1
set max_layer M5
set signal_layers M2-$max_layer
set pin_hor_layers {M4}
set pin_ver_layers {M3 M5}

# pins by interface; link edge south, crossbar edge north (west to east)
set clock_x [expr {$die_width / 2}]
set store_east [expr {$store_x + 8.36 + $macro_halo}]
set pin_groups [list \
  [list top 0.5 9.0 {scan_in* scan_en test_mode}] \
  [list top 10.0 31.0 {xin_*}] \
  [list top 31.0 [expr {$clock_x - 1.0}] {req_* fwd_* srsp_* mrsp_* done_*}] \
  [list top [expr {$clock_x + 1.0}] [expr {$store_x - $macro_halo}] {core_rst_n cmd_* wake_*}] \
  [list top [expr {$store_east + 0.5}] [expr {$die_width - 10.0}] {xout_* cfg_* sts_*}] \
  [list top [expr {$die_width - 9.5}] [expr {$die_width - 0.5}] {scan_out*}] \
  [list bottom 1.0 [expr {$clock_x - 0.5}] {lnk_rx_*}] \
  [list bottom [expr {$clock_x + 0.5}] [expr {$die_width - 1.0}] {lnk_tx_* lnk_ready}] \
]
set pin_exclude [list top:[expr {$store_x - $macro_halo}]-$store_east]

# taps
# the kit wants a tap within 30 um of every cell; 25 leaves the tap step room
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
# no strap may straddle a register file edge, where it gets no via to the M4 stripes
set strap_offset 1.0
# the straps and the via stacks onto the edge rows' rails reach the north and south edges, so no pin
# may stand within 0.25 um of a strap pair there
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set begin [expr {$x - $strap_width / 2 - 0.25}]
  set end [expr {$x + $strap_spacing + 1.5 * $strap_width + 0.25}]
  lappend pin_exclude top:$begin-$end bottom:$begin-$end
}
# drop estimate before the workload's activity: slow-corner supply, inputs toggling every tenth cycle
set supply_voltage 0.63
set input_activity 0.1

# scan
set scan_chains 4
set scan_enable scan_en
set lockup_master DLLx1_ASAP7_75t_R
# synchronizer first stages, which no chain may end on
set scan_avoid_last {*sync1* *stage1*}

# placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*}

# spares
# groups of 15 cells on a tie, about 2% of the final cell area, which is 12% over the area at
# placement (release 1.2). The scoreboard, the egress arbiter and the link interfaces weigh more.
set spare_group {SDFHx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 \
  BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 \
  XOR2x1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_share 0.02
set spare_growth 1.12
set spare_bin 10.0
set spare_pitch 4.0
set spare_halo 0.0
set spare_near {}
set spare_focus {{^u_sb\.} 2 {^u_earb\.} 3 {^u_rx\.} 3 {^u_tx\.} 3}
set spare_region 25.0

# clock tree
# a BUFx16f root over BUFx6f to BUFx16f levels puts the registers 245 to 257 ps behind the pin at the
# slow corner at placement, in 311 buffers. A BUFx12 root over BUFx4 and BUFx8 levels took 634 buffers
# and eight levels, and 322 to 346 ps, which left the plane's insertion over 600 ps.
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_skew_limit 30.0
set clock_macro_pins {rclk wclk}
set clock_delay_buffer BUFx6f_ASAP7_75t_R

# hold repair aims 10 ps past zero at both corners, since the top's flat timing reads hold inside a
# partition a few ps worse than the partition alone. Most of the ends near zero are scan shifts at the
# fast corner, so each 5 ps of margin costs a few hundred buffers.
set hold_margin 10.0

# routing
set route_bottom_layer M2
set route_top_layer $max_layer
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set extraction_rules $platform/rcx_patterns.rules

# eco
# sign-off leaves its extraction of the last final layout here, one file a corner under its own name
set eco_parasitics build/signoff/$design/parasitics
set eco_report build/signoff/$design/report.json
set eco_parasitics_corners {slow SS fast FF}
# routed hold under this margin is repaired again, for the top's flat timing
set eco_hold_margin 5.0
