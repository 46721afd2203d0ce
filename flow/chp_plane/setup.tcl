source flow/lib/flow.tcl
source flow/chp_plane/lib_plane.tcl

# grid and partitions
# partitions stand on a grid common to the sites and the M5 tracks, so that their pins stay on
# the top's tracks in both orientations
set site asap7sc7p5t
set partition_master chp_port
set channel 4.0
set strip_rows 8
set notch_rows 5
# the band's least height carries the crossbar and broadcast buses along the L; it grows
# when the top's own cells would fill more than half of it
set band_floor 60.0
set band_utilization 0.5

# routing
set signal_layers M2-M7
set pin_layer M5
set pin_length 0.144
# the platform's M4 tracks across the rows, offset and pitch in um
set mirror_tracks {0.012 0.048}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# M9 takes the bumps: straps of 1.6 um for each net on a 5.4 um pitch, 1.1 um apart (M9.S.8 asks
# 1.0 um beside an edge of 1 um or more)
set strap_width 1.6
set strap_pitch 5.4
set strap_offset 2.7
set rail_width 0.018
# M8 over the partitions: groups of three pairs of 0.6 um straps, 1.0 um apart (M8.S.8), on a 10.8 um
# pitch. A strap of 0.6 um keeps the M6 pad of each via stack below it within 640 nm (M6.W.2).
set partition_group_pitch 10.8
set partition_strap_width 0.6
set partition_strap_gap 1.0
set partition_strap_pairs 3

# scan
# chains 0 to 7 run through the partitions and end on a tail of the top's core_clk flops. Chains 8
# and 9 run through the rest of the top's own flops of core_clk and ahb_clk, in strips of 20 um.
set scan_enable scan_en
set scan_tail_chains {0 1 2 3 4 5 6 7}
set scan_chains {8 core_clk 9 ahb_clk}
set scan_strip 20.0
# the partition's chain lengths, from its placement
set scan_port_chains $build/abstract/scan_chains.rpt
set lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
# synchronizer first stages, which no chain may end on
set scan_avoid_last {*stage1* *sync1*}

# placement
set place_density 0.6
set centre_fence 0
set centre_density 0.45
set clock_window 4.0
set port_rows 8
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# spares
# groups of 15 cells on a tie, about 2% of the final cell area, which is 13% over the area at
# placement (release 1.2). 40 groups stand within 20 um of the register block's and the serializer's
# medians, enough for a 32-bit counter with its increment and read path. Spares keep out of the
# fences and the channels.
set spare_group {SDFHx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 \
  BUFx2_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 \
  XOR2x1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_share 0.02
set spare_growth 1.13
set spare_bin 20.0
set spare_pitch 4.0
set spare_halo $channel
set spare_near {{^u_csr\.} 30 {^u_serializer\.} 10}
set spare_near_radius 20.0
set spare_focus {{^u_csr\.} 3 {^u_serializer\.} 3 {^u_merge\.} 2 {^u_xbar_sched\.} 2}
set spare_region 64.0

# clock tree
# the H-tree runs on M6 and M7 between LVT INVx11 stages, whose input matches the partition's clock
# pin (5.9 against 6.2 fF), in branch hops of at most 70 um and trunk hops of at most 80 um. RVT stages
# in hops of 52 um took 280 to 293 ps from the pin to the taps at the slow corner, which left the
# insertion over 600 ps. Fewer hops than four leave the short branches no way to take up the longest
# branch's length inside the band. The top's tap stands 14 rows above the centre of the partitions'
# taps, in the fence's window.
set htree_layers M6-M7
set htree_inverter INVx11_ASAP7_75t_L
# the routed tree is trimmed with the RVT twin of the stage
set htree_slower_inverter INVx11_ASAP7_75t_R
set htree_root_buffer BUFx12_ASAP7_75t_L
# the trunk's last stage drives the nine branch inverters at the centre
set htree_centre_inverter CKINVDCx20_ASAP7_75t_L
set htree_hop 70.0
set trunk_hop 80.0
set top_tap_rows 14
set tap_rows 3
set clock_wire_layer M6
# the top's tree spans the band, 514 um, and takes strong LVT buffers to stay near the partition's
# insertion: 253 to 265 ps at placement at the slow corner, against 245 to 257 ps in the partition.
# RVT buffers of BUFx8 to BUFx16f took 316 to 338 ps, and BUFx4 and BUFx8 390 ps. A limit of 45 ps
# lets it balance the clock gates' branches without stretching the rest. BUFx12 and up keep its
# registers about 6 ps before the partitions' at FF (31 ps at SS): with BUFx6f and BUFx8 leaves they
# stood 13 ps after them at FF, and the paths from the partitions into the top took 6,452 hold cells
# (run P17).
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew_limit 45.0
# the top's tree is built under each of these, a slew aim of 50 ps (60 at TT is the limit) and a
# cluster span of 120 um, and the earliest at FF is kept
set clock_tree_settings {{} {-max_slew 50} {-sink_clustering_max_diameter 120} {-max_slew 50 -sink_clustering_max_diameter 120} {-max_slew 45 -sink_clustering_max_diameter 120} {-max_slew 55 -sink_clustering_max_diameter 120} {-max_slew 50 -sink_clustering_max_diameter 80} {-max_slew 50 -sink_clustering_max_diameter 160}}
# the top's registers wait behind its tap for the partition's own insertion, in steps of one buffer,
# which adds about 40 ps behind the tap
set clock_padding_buffer BUFx4_ASAP7_75t_R
set clock_padding_step 40.0
# about 20 ps at SS and 11 ps at FF; the lead at SS keeps the flat skew under 100 ps
set clock_fine_padding_buffer BUFx6f_ASAP7_75t_R
set clock_slow_lead 35.0
# the H-tree's hops keep 40 rows (10.8 um) off the band's edges. At 12 rows the south branches ran
# along the partitions' crossbar edge, where global routing sent them up to twice their length
# round the buses, and their taps read 40 to 60 ps late there.
set htree_edge_rows 40

# routing
# signals on M2 to M7, which alone cross the partitions; supplies stay on M8 and M9
set route_bottom_layer M2
set route_top_layer M7
# hold kept in hand by the routed rounds of repair, and the most rounds
set eco_hold_margin 5.0
# more on the link inputs, for the reference register that sign-off picks on its own extraction
set eco_link_allowance 3.0
set eco_rounds 3
# the LVT cells' implant wants fillers of their own flavour beside them
set fill_cells {}
foreach flavor {R L} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor \
    DECAPx2_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx6_ASAP7_75t_$flavor DECAPx10_ASAP7_75t_$flavor
}
set extraction_rules $platform/rcx_patterns.rules
