Run C02: own checks on both final layouts
=========================================

Every own check of the checks document ran on the final layouts of both levels, with the netlists and
the extracted parasitics that the sign-off runs wrote: the partition's run 014 and the plane's run P11
(commit 72bbd88, layouts of runs 014 and P10). The command was::

    make -k checks PORT_SIGNOFF=.../signoff/chp_port PLANE_SIGNOFF=.../signoff/chp_plane CHECKS_DIR=build/checks_p11

For the first time the top carries its own parasitics in the flat session, so no figure below is an
estimate but for the register files' typical-only model.

============================== ============= ============= ===============
Figure                         Limit         SS            FF
============================== ============= ============= ===============
setup WNS, flat                0             +49.6 ps      +340.8 ps
hold WNS, flat                 0             +28.5 ps      -0.7 ps
hold, top to partition         0             +70.5 ps      +5.6 ps
hold, partition to top         0             +68.3 ps      -0.7 ps
hold, partition to partition   0             +705.7 ps     +599.6 ps
hold, within the partition     0             +33.7 ps      +8.3 ps
hold, within the top           0             +28.5 ps      +10.3 ps
tap spread (9 taps)            20 ps         16.3 ps       11.2 ps
insertion, root to flop        600 ps        659.3 ps      405.1 ps
flat skew, core_clk            100 ps        62.5 ps       29.3 ps
ahb_clk insertion, skew                      87.8, 2.0 ps  49.5, 1.8 ps
============================== ============= ============= ===============

=================================== ============= ==========================
Figure                              Limit         Measured
=================================== ============= ==========================
partition utilization (final)       54% +- 4      58.000%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 256,718 cells
hold buffers, partition             under 10%     6.90% (3,551 buffers)
hold buffers, top                   under 10%     9.23% (9,771 buffers)
hold buffers, plane                 under 10%     7.36%
scan chains, partition              4 chains      4 traced, 6,617 flops
scan chains, plane                  10 chains     10 traced, 8,135 top flops
scan shift, partition               4 chains      4 shift (1,654 and 1,655)
scan shift, plane                   10 chains     10 shift (89 to 8,275)
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= ==========================

Against run C01, which read the top at its clock-tree stage with ideal wires, the flat skew fell from
110 to 62.5 ps and the hold inside the top from -75 to +28.5 ps at SS, once the top was routed and its
hold repaired on the extracted wires (run P10). The one flat hold miss is a single path at FF, from
``u_port1/u_ibuf.xin_data[44]`` to ``u_xbar.source_data[108]``, at -0.7 ps. The plane's sign-off run,
which times the partition by its view, passes hold there, while the flat session times each of the
partition's registers by its own clock arrival.

Insertion is the latest arrival at a flop, late derate included, from the clock pin. At SS it is
659.3 ps at ``u_port1/u_pend.link_port_in[2]``, over the 600 ps of the clock-insertion budget, while
the same flop's arrival at the middle of the early and late ones is 598.6 ps. The H-tree's taps arrive
at 272 to 289 ps, against the budget's 250, and the partitions' trees add up to about 370 ps with the
derate, against 300.

Not run here: the checks' bad cases, which CI runs on every landing.
