Run C07: own checks on the release 1.2 layouts
==============================================

The own checks that ``make signoff`` ran with ``make -k checks`` in run 020, on the layouts and
parasitics of that run's whole sign-off of each level (commit b365bbf, clean clone). They took
15.4 minutes. Every check passed:

=================================== ============= =========================================
Check                               Limit         Measured
=================================== ============= =========================================
flat timing, ``func``               no negative   setup +106.7 ps SS; hold +26.9 ps SS,
                                                  +8.8 ps FF
flat timing, ``shift``              no negative   setup +874.6 ps SS; hold +26.9 ps SS,
                                                  +8.8 ps FF
tap spread, SS and FF               20 ps         7.7 and 6.0 ps
core_clk insertion, SS and FF       600 ps        537.2 and 363.5 ps
core_clk flat skew, SS and FF       100 ps        71.3 and 30.7 ps
ahb_clk insertion and skew, SS      600, 100 ps   79.9 and 1.5 ps
partition utilization (final)       54% +- 4      56.470%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 241,334 cells
hold buffers, partition             under 10%     4.08% (2,589 buffers)
hold buffers, top                   under 10%     6.54% (7,490 buffers)
hold buffers, plane                 under 10%     4.58%
scan chains traced                  4 and 10      all, 6,617 and 8,135 scan flops
scan shift                          4 and 10      every chain, traced length and polarity
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= =========================================

In the shift mode every clock gate is held open (2,424 of 2,424, ten more in each partition for the
register files) and all 61,071 scan flops shift, at SS and at FF. The flat figures of both modes equal those
that ``make checks`` wrote on the same layouts in run P21, file for file.

The top's tap is now the input of the first cell behind the H-tree's last stage, the BUFx6f that
the clock stage put behind it (run P21); at release 1.1 it was the input of the top tree's root, and
no cell stood between them. The latest clock pin at SS is a register file's ``rclk`` in ``u_port5``
behind its clock gate; the register files' clock pins have always counted among the flops.

Against release 1.1 (run C06)
-----------------------------

=================================== ======================= =======================
Figure                              1.1 (C06)               1.2 (C07)
=================================== ======================= =======================
flat setup at SS                    +103.5 ps               +106.7 ps
flat hold, SS and FF                +25.0, +7.6 ps          +26.9, +8.8 ps
tap spread, SS and FF               4.1, 4.6 ps             7.7, 6.0 ps
insertion, SS and FF                524.6, 365.0 ps         537.2, 363.5 ps
flat skew, SS and FF                57.6, 22.4 ps           71.3, 30.7 ps
hold buffers, partition, top, plane 4.05, 4.91, 4.22%       4.08, 6.54, 4.58%
cells in the final layouts          241,957                 241,334
=================================== ======================= =======================
