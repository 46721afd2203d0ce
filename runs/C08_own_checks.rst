Run C08: own checks on the release 1.2.1 layouts
================================================

The own checks that ``make signoff`` ran with ``make -k checks`` in run 022, on the layouts and parasitics
of that run's whole sign-off of each level (commit 7660331, clean clone). Every check passed, with the
same figures as the same checks on the build of run 021:

=================================== ============= =========================================
Check                               Limit         Measured
=================================== ============= =========================================
flat timing, ``func``               no negative   setup +58.1 ps SS; hold +29.2 ps SS,
                                                  +7.0 ps FF
flat timing, ``shift``              no negative   setup +851.6 ps SS; hold +29.2 ps SS,
                                                  +7.0 ps FF
tap spread, SS and FF               20 ps         4.4 and 7.7 ps
core_clk insertion, SS and FF       600 ps        534.9 and 359.6 ps
core_clk flat skew, SS and FF       100 ps        62.3 and 30.0 ps
ahb_clk insertion and skew, SS      600, 100 ps   78.2 and 1.2 ps
partition utilization (final)       54% +- 4      57.552%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 249,279 cells
hold buffers, partition             under 10%     4.14% (2,652 buffers)
hold buffers, top                   under 10%     4.08% (5,009 buffers)
hold buffers, plane                 under 10%     4.13%
scan chains traced                  4 and 10      all, 6,629 and 8,133 scan flops; top chains 0 to 8
                                                  6,786 or 6,787 flops (within 2% of their mean)
scan shift                          4 and 10      every chain, traced length and polarity
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= =========================================

In the shift mode every clock gate is held open (2,424 of 2,424) and all 61,165 scan flops shift, at SS and
at FF, while the 549 spare flops (55 in each partition, 109 in the top) hold their scan enable low and lie on
no chain. The top has 8 flops without scan: the synchronizers' stages and the AHB slave's ready and request
flops, which need an asynchronous set or clear.

The worst flat setup path at SS runs from ``u_port1``'s scan lockup latch into the first flop of
``u_port3``'s chain, a scan hop between partitions that the balanced chains bring and that ``func`` times as
a falling-edge half-cycle path. Against release 1.2 (run C07): flat setup +106.7 to +58.1 ps, flat hold at
FF +8.8 to +7.0 ps, tap spread at SS 7.7 to 4.4 ps and at FF 6.0 to 7.7 ps, flat skew at SS 71.3 to
62.3 ps, top hold buffers 6.54% to 4.08%, cells in the final layouts 241,334 to 249,279.
