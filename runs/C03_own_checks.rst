Run C03: own checks on the plane with the grid of run P12
=========================================================

Every own check of the checks document ran on the final layouts of both levels, with the netlists and
the extracted parasitics that the sign-off runs wrote: the partition's run 014 and the plane's run P13
(commit 49c76a5, the layout of run P12). The command was::

    make -k checks PLANE_SIGNOFF=.../signoff/chp_plane CHECKS_DIR=build/checks_p13

============================== ============= ============= ===============
Figure                         Limit         SS            FF
============================== ============= ============= ===============
setup WNS, flat                0             +69.2 ps      +339.0 ps
hold WNS, flat                 0             +30.8 ps      -3.7 ps
hold, top to partition         0             +74.9 ps      +8.4 ps
hold, partition to top         0             +60.4 ps      -3.7 ps (2 paths)
hold, partition to partition   0             +705.1 ps     +598.6 ps
hold, within the partition     0             +33.7 ps      +8.3 ps
hold, within the top           0             +30.8 ps      +10.3 ps
tap spread (9 taps)            20 ps         17.4 ps       12.9 ps
insertion, root to flop        600 ps        664.8 ps      411.9 ps
flat skew, core_clk            100 ps        60.3 ps       30.3 ps
ahb_clk insertion, skew                      87.7, 1.7 ps  50.0, 1.9 ps
============================== ============= ============= ===============

=================================== ============= ==========================
Figure                              Limit         Measured
=================================== ============= ==========================
partition utilization (final)       54% +- 4      58.000%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 257,674 cells
hold buffers, partition             under 10%     6.90% (3,551 buffers)
hold buffers, top                   under 10%     10.55% (10,815 buffers)
hold buffers, plane                 under 10%     7.63%
scan chains, partition              4 chains      4 traced, 6,617 flops
scan chains, plane                  10 chains     10 traced, 8,135 top flops
scan shift, partition               4 chains      4 shift (1,654 and 1,655)
scan shift, plane                   10 chains     10 shift (89 to 8,275)
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= ==========================

Against run C02 (the grid of run P10), four figures moved:

* Flat hold at FF falls from -0.7 to -3.7 ps, on the same class of path: ``u_port1``'s crossbar data
  into the top's crossbar register (``u_port1/u_ibuf.xin_data[26]`` to ``u_xbar.source_data[90]``,
  two paths). The top's own timing on the partition's fast view has every hold path at +4.6 ps or
  more (run P12), so these paths are about 8 ps worse flat than on the view.
* The top's hold buffers grow from 9.23% to 10.55% of its cell area, over the 10% that the checks
  document sets for each level; the plane stays at 7.63%. The link paths' repair cells now stand at
  their port (run P12), and repair added 1,044 more buffers than in run P10.
* Insertion grows from 659.3 to 664.8 ps at SS, with the tap spread from 16.3 to 17.4 ps. The H-tree
  runs on M6 and M7, under the new M8 groups; the cause of the change was not studied.
* Setup improves from +49.6 to +69.2 ps at SS.

These stay open in signoff/pending. Not run here: the checks' bad cases, which CI runs on every
landing.
