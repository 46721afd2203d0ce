Run P04: plane placement at 0a6093b
===================================

``make chp_plane-place chp_plane-ir build/chp_plane/place_gp.checked`` on four threads, with the partition's
pin abstract and a Liberty stand-in at its budgets. The stage checks pass in both modes: every constraint line
matches, check_setup is clean, the partitions are fixed, inside the die and apart, and both grids are joined.
Every path between ``ahb_clk`` and ``core_clk`` starts at a handshake register and is bounded by 1.176 ns
(about 750 ps to spare).

================================= ============= ============
Figure                            place_gp      place_dp
================================= ============= ============
setup WNS, ideal clocks           -267.7 ps     -7.8 ps
setup TNS                         -26,059 ps    -15.6 ps
cells (without taps)              not recorded  44,944
standard-cell area                not recorded  5,931 um2
LVT share                         not recorded  22.8%
row utilization                   not recorded  35.3%
static drop VDD / VSS             n/a           0.66% / 0.85%
================================= ============= ============

The three ends that miss are ``u_xbar_sched.line_count``, after a round-robin pick over eight sources and
a count of the granted lines in one cycle (33 cells, little wire)::

     0.0    0.0 ^ u_xbar_sched.phase[0]$_SDFF_PP0_/CLK (DFFHQNx1_ASAP7_75t_L)
           972.0 v _45637_/Y (MAJx2_ASAP7_75t_L)
          1135.6 ^ u_xbar_sched.line_count[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)
            -7.8   slack (VIOLATED)

The partition's timing is a stand-in, so these figures are estimates. Not run: clock tree, hold, global
and detailed routing, scan stitching at the top.
