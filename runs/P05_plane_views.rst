Run P05: plane placement with the partition's own views
=======================================================

The partition's LEF abstract and slow timing view (from its routed database) replaced the stand-ins; the
netlist and settings are those of P04. The first try failed on the scan enable: the view gives
``scan_en`` 537 ps of setup (the partition's enable tree starts at the pin), and the flow had left the top's
``scan_en`` free and timed it from both clocks::

     0.0 568000.0   clock ahb_clk (rise edge)
          568276.7 v u_port0/scan_en (chp_port)
  -537.4 567170.6   library setup time
           -1106.1   slack (VIOLATED)

The top has no scan flops yet, so its functional mode now holds ``scan_en`` at 0 in the flow as well, and
the enable gets its port buffer by hand.

================================= ============= ============= =============
Figure                            P04 stand-in  P05 place_gp  P05 place_dp
================================= ============= ============= =============
setup WNS, ideal clocks           -7.8 ps       -175.7 ps     -54.9 ps
setup TNS                         -15.6 ps      -19,181 ps    -501 ps
failing ends                      3             not recorded  31, all in u_xbar_sched
cells (without taps)              44,944        53,832        56,312
standard-cell area                5,931 um2     6,758 um2     7,342 um2
LVT share                         22.8%         not recorded  29.4%
row utilization                   35.3%         not recorded  43.6%
static drop VDD / VSS             0.66 / 0.85%  n/a           0.61 / 0.79%
================================= ============= ============= =============

The views' pin loads and limits cost 1,400 um2 of buffers and sizing, most of it added by the timing-driven
global placement's own repair. Every failing end is in the crossbar scheduler, a round-robin pick and a count
of granted lines in one cycle. The shift mode's stage check passes. The functional mode's fails only because
the layout tool prints a note (STA-3793) about the case-analysis constants on the views' ``scan_en`` and
``test_mode`` pins; OpenROAD's own check_setup on the same placement prints nothing.

Not run: clock tree, hold, routing, scan stitching at the top.

Run P06 repeated P05 with a 4 um window cut from the centre fence at the branch point of the clock trunk,
so that the tree's buffers, which join no group, find sites there. It met setup with +10.8 ps and no failing
end (57,454 cells, 7,401 um2). P05 and P06 differ only in that window, which shows how far the result moves
with a small change of placement: treat the crossbar scheduler as not closed.
