Run C04: own checks on the plane of run P14
============================================

Every own check of the checks document ran on the final layouts of both levels: the partition's of
run 016, with the netlist and parasitics that its sign-off wrote, and the plane's of run P14 (commit
142196a), with the netlist and parasitics of ``signoff run signoff/chp_plane.toml --only
parasitics,slack`` on that layout. The whole sign-off of run P15 judged the layout after the ECO's
swap of three slow hold cells (commit 6f6b629), not this one, and run C05 repeats these checks there.
The command was::

    make -k checks PLANE_SIGNOFF=build/signoff/plane.slack CHECKS_DIR=build/checks_c04b

============================== ============= ============= ===============
Figure                         Limit         SS            FF
============================== ============= ============= ===============
setup WNS, flat                0             +103.5 ps     +345.0 ps
hold WNS, flat                 0             +25.7 ps      +4.9 ps
hold, top to partition         0             +59.4 ps      +6.4 ps
hold, partition to top         0             +99.0 ps      +4.9 ps
hold, partition to partition   0             +706.7 ps     +603.2 ps
hold, within the partition     0             +32.2 ps      +8.3 ps
hold, within the top           0             +25.7 ps      +8.4 ps
tap spread (9 taps)            20 ps         14.6 ps       13.5 ps
insertion, root to flop        600 ps        513.1 ps      368.7 ps
flat skew, core_clk            100 ps        48.4 ps       50.2 ps
ahb_clk insertion, skew                      91.2, 1.5 ps  56.5, 2.3 ps
============================== ============= ============= ===============

=================================== ============= ==========================
Figure                              Limit         Measured
=================================== ============= ==========================
partition utilization (final)       54% +- 4      56.695%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 246,671 cells
hold buffers, partition             under 10%     4.05% (2,567 buffers)
hold buffers, top                   under 10%     8.77% (10,324 buffers)
hold buffers, plane                 under 10%     5.02%
scan chains, partition              4 chains      4 traced, 6,617 flops
scan chains, plane                  10 chains     10 traced, 8,135 top flops
scan shift, partition               4 chains      4 shift
scan shift, plane                   10 chains     10 shift
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= ==========================

Against run C03 every figure that was open is met. Insertion falls by 151.7 ps, from the partition's
new tree and the LVT H-tree and top tree (runs 016 and P14).

View against flat
-----------------

The top repairs hold on the partitions' views. Two classes of path cross the boundary at FF:

* Link inputs into the partitions. Flat timing counts their budget from the mean over every
  register, the top's own timing from the top's registers alone, and the two means lie 17.2 ps
  apart at FF. Repaired on the views alone, these paths stood at +6.0 ps on the views and -8.6 ps
  flat (76 paths). The ECO now repairs them with that offset as extra margin, and they stand at
  +6.4 ps flat.
* Partition outputs into the top's registers (withdrawn in run C05: this session timed the nets
  across the partitions' edges with pin capacitance alone, and the views are at most 3.7 ps
  optimistic). Sign-off's timing on the views reads +8.4 ps at FF
  and flat timing +4.9 ps on this class, so the views are 3.5 ps optimistic here. Part of it is the
  extraction: the partition's fast view from the flow's own extraction gives ``xin_data[52]`` 1.5 ps
  later than the same view from sign-off's parasitics. The ECO keeps 5.0 ps of hold margin on the
  views, which covers the 3.5 ps.

Not run here: the checks' bad cases, which CI runs on every landing.
