Run C06: own checks on the release 1.1 layouts
==============================================

The own checks that ``make signoff`` ran with ``make -k checks`` in run 019, on the layouts and
parasitics of that run's whole sign-off of each level (commit 89274a7, clean clone). They took
15.7 minutes. Every check passed:

=================================== ============= =========================================
Check                               Limit         Measured
=================================== ============= =========================================
flat timing, ``func``               no negative   setup +103.5 ps SS; hold +25.0 ps SS,
                                                  +7.6 ps FF
flat timing, ``shift``              no negative   setup +861.1 ps SS; hold +25.0 ps SS,
                                                  +7.6 ps FF
tap spread, SS and FF               20 ps         4.1 and 4.6 ps
core_clk insertion, SS and FF       600 ps        524.6 and 365.0 ps
core_clk flat skew, SS and FF       100 ps        57.6 and 22.4 ps
ahb_clk insertion and skew, SS      600, 100 ps   81.3 and 2.0 ps
partition utilization (final)       54% +- 4      56.695%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 241,957 cells
hold buffers, partition             under 10%     4.05% (2,567 buffers)
hold buffers, top                   under 10%     4.91% (5,428 buffers)
hold buffers, plane                 under 10%     4.22%
scan chains traced                  4 and 10      all, 6,617 and 8,135 scan flops
scan shift                          4 and 10      every chain, traced length and polarity
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= =========================================

The flat figures equal those of runs P16 and P17 on the same layout, file for file.

Flat timing in the functional mode
----------------------------------

========================= ============ ============ ============ ============
Class                     Setup SS     Hold SS      Setup FF     Hold FF
========================= ============ ============ ============ ============
top to partition          +206.7 ps    +73.6 ps     +478.6 ps    +7.6 ps
partition to top          +137.5 ps    +113.4 ps    +393.4 ps    +21.9 ps
partition to partition    +126.5 ps    +718.3 ps    +342.0 ps    +604.1 ps
within a partition        +103.5 ps    +32.2 ps     +371.0 ps    +8.2 ps
within the top            +129.0 ps    +25.0 ps     +381.6 ps    +8.8 ps
========================= ============ ============ ============ ============

The worst hold path at FF is the link input ``lnk6_rx_rsp_data[0]`` into
``u_port6/u_rx.response_data_in[0]``; the worst setup path at SS lies within ``u_port0``, from
``u_sb.merged_head[15]`` to ``u_reqq.withheld[4]``.

Flat timing in the shift mode
-----------------------------

``make check-flat-shift`` runs the same session with ``constraints/chp_plane.shift.sdc``: both
clocks at 10 ns, ``test_mode`` and ``scan_en`` held high, chain 9 on ``ahb_clk``. Every one of the
2,344 clock gates is held open and every one of the 61,071 scan flops shifts, at both corners. The
worst path of each class, and of the scan hops among them:

=================================== ============ ============ ============ ============
Class                               Setup SS     Hold SS      Setup FF     Hold FF
=================================== ============ ============ ============ ============
top to partition                    +4,142.9 ps  +73.6 ps     +4,515.5 ps  +7.6 ps
partition to top                    +4,647.1 ps  +113.4 ps    +4,805.4 ps  +21.9 ps
partition to partition              +4,538.4 ps  +5,130.3 ps  +4,754.1 ps  +5,016.1 ps
within a partition                  +4,613.6 ps  +32.2 ps     +4,783.0 ps  +8.2 ps
within the top                      +861.1 ps    +25.0 ps     +1,014.4 ps  +8.8 ps
scan hops, top to partition         +4,142.9 ps  +349.4 ps    +4,515.5 ps  +176.2 ps
scan hops, partition to top         +4,647.1 ps  +199.4 ps    +4,805.4 ps  +87.5 ps
scan hops, partition to partition   +4,538.4 ps  +5,130.3 ps  +4,754.1 ps  +5,016.1 ps
scan hops, within a partition       +4,613.6 ps  +32.2 ps     +4,783.0 ps  +8.2 ps
scan hops, within the top           +4,314.8 ps  +25.0 ps     +4,638.8 ps  +9.4 ps
=================================== ============ ============ ============ ============

The hops between partitions leave a lockup latch that opens on the falling edge, so they keep half a
shift period of hold. The scan hops from a partition into the top all end at ``scan_out`` ports, the
worst ``u_port7/scan_lockup_2`` to ``scan_out[6]``. Of the scan ports, ``scan_in[9]`` on ``ahb_clk``
has the least hold, +13.4 ps at FF into ``u_ahb_slave.hs_addr[4]/SI``. The non-scan classes repeat
the functional mode's hold figures, since the scan flops' checks on ``D`` do not depend on ``SE``.
Within the top, the least setup is the AHB handshake from ``u_csr.hs_error`` to
``u_ahb_slave.hrdata[22]``, held by its 1,176 ps maximum delay.

Scan chains
-----------

The traced lengths, which the plan's scan section now gives:

========== ========= ========= ===========
Chain      Flops     Clock     Inverting
========== ========= ========= ===========
0, 1, 2    8,270     core_clk  no
3          8,275     core_clk  yes
4, 5, 6    4,962     core_clk  no
7          4,965     core_clk  yes
8          8,046     core_clk  no
9          89        ahb_clk   yes
========== ========= ========= ===========

The longest chain shifts in 82.75 us at 100 MHz. The trace leaves six flops off the chains, the two
stages of each reset synchronizer, which have an asynchronous clear and so no scan twin in the kit.

Not timed or not run
--------------------

* Neither flat session times TT. Coupling capacitance is grounded, as the timer does by default; no
  crosstalk delay is computed.
* The register files have a typical view only; they carry 10% derates.
* The clock tree's figures of the shift session are written but not judged.
* ``make view-flat`` ran after the release run, in the same clone (integration notes); its figures
  are those of run P17.
* The checks' bad cases ran in CI and on the working tree, not in this clone.
