Run P14: the VSS straps, the strips, the clock trees and the hold cells of the plane
====================================================================================

``make chp_plane-gds`` on four threads at the RTL of the freeze (run 015), on the partition of run
016, in the project's own build folder. Run P13 had left the VSS drop (4.52%), insertion (664.8 ps),
flat hold (-3.7 ps at FF), the top's hold buffers (10.55%) and the partition's utilization (58.0%)
open, and a layout whose strips routed clean or not by chance. Each cause below was read from the
reports and fixed in this run.

VSS straps
----------

pdngen leaves out a strap that stands 1.0 um or less from a strap of another definition, so with
one ``add_pdn_stripe`` a pair it kept only the first pair's VSS strap in each M8 group over a
partition. One definition with the nets ``VSS VDD VSS VDD VSS VDD`` builds all three pairs.

The strips
----------

The rebuilt grid of commit 688b792 left 34 router violations in the strips beside ``u_port0``'s and
``u_port5``'s receive pins. ``scripts/strip_usage.py`` sums, in windows of 10.8 um along each
strip, the track length of each layer, the length that supply metal covers, and the signal wires'
length. On the trial layout that routed clean (strips' stacks under one strap pair in four) the
busiest windows used 85% of the free M2 track length, 82% of M4's and 81% of M6's, and under 31% on
the vertical layers. The horizontal use had two causes:

* The partition's pin placer had put its link pins in clusters near their logic: 96 of the 182
  receive pins within 10 um, and 84 of the 183 transmit pins. The die pins stand straight out from
  them.
* Global placement spread the port buffers over the whole strip by its density target, a median
  14.9 um and up to 39 um from their pins, so each link net ran along the strip twice.

The partition now spreads its link pins evenly over their two ranges, clear of its straps (about
0.22 um apart), in the order that the pin placer chose, and the top holds each port buffer under
its die pin through global placement (``FIRM``), to be legalized from there. The buffers then stand
a median 0.13 um and at most 0.30 um from their pins.

============== ===================== ======================
Busiest window trial at 688b792       run P14
============== ===================== ======================
M2             85%                   14%
M3             25%                   17%
M4             82%                   3%
M5             31%                   5%
M6             81%                   0%
M7             30%                   0%
============== ===================== ======================

Detailed routing ends at 0 violations, and so does each routed round of the ECO, with no further
router calls. The strips keep the rails' stacks under one strap pair in four.

Clock trees
-----------

Run C03 measured 664.8 ps of insertion: the H-tree took 277 to 300 ps to the taps and the
partition's tree 307 to 346 ps. The H-tree had nine RVT stages a branch in hops of 44 um, and the
partition's tree eight levels of BUFx4 and BUFx8 under a BUFx12 root (634 buffers). Trials of the
tree builder on the partition's placement at the slow corner:

========================================================= ================= ========= =======
Partition tree                                            Latency ps        Buffers   Levels
========================================================= ================= ========= =======
BUFx12 root, BUFx4 and BUFx8 (run 014)                    321.6 to 346.3    634       8
BUFx16f root, BUFx8 to BUFx16f                            254.2 to 264.5    346       7
BUFx16f root, BUFx8 to BUFx16f, skew limit 60 ps          243.7 to 270.5    253       6
BUFx24 root, BUFx12 to BUFx24                             251.2 to 269.7    281       7
BUFx16f root, BUFx6f to BUFx16f (kept)                    244.5 to 256.9    311       8
========================================================= ================= ========= =======

The top's own tree spans the 514 um band. In RVT, BUFx8 to BUFx16f, it took 315.5 to 337.8 ps,
about 80 ps after the new partition tree; LVT BUFx6f to BUFx24 took 253.2 to 264.9 ps. The H-tree's
stages are LVT INVx11 too, in four hops a branch: five hops of RVT gave the taps 306 to 309 ps at
placement, four hops of RVT 316 to 323, and four hops of LVT 265 to 269 (all at placement, whose
estimates lie about 45 ps above the routed figures). Three hops leave the short branches no way to
take up the longest branch's length inside the band.

LVT and RVT trees scale differently between the corners. With the means met at SS, the top's
registers stand 17.2 ps after the partitions' at FF. Flat timing counts the link inputs' budget
from the mean over every register, and the top's timing on the partitions' views from the top's
registers alone, so a layout repaired on the views met hold on the link inputs at +6.0 ps and missed
it flat by -8.6 ps on 76 paths (``lnk2_rx_req_data[3]`` into ``u_port2/u_rx``). The ECO now lowers
the link inputs' minimum input delay by that offset for its repair; sign-off keeps the budget.

Hold cells
----------

Hold repair at both levels may now take the platform's delay cells (``HB1xp67`` to ``HB4xp67``),
which its bar on ``*xp*`` cells had left out. At the top's global route that took 3,557 cells and
265 um2 in place of 7,393 and 597.

The top's hold cells by the class of path they delay (``scripts/hold_classes.py`` on the final
netlists):

=============================== ============ ============
Class                           run P13      run P14
=============================== ============ ============
partition into the top          4,696        6,646
link input into a partition     3,119        1,819
scan shift, into SI             2,219        1,857
top into a partition            770          0
other                           11           2
all, cells                      10,815       10,324
all, area                       903.1 um2    747.2 um2
=============================== ============ ============

The partition-to-top class grew because the top's registers stand after the partitions' at FF
(above). The whole class is the capture clock's late derate and hold uncertainty on about 380 ps of
uncommon clock path at FF, which the branch point at the centre leaves to every partition-to-top
path.

Figures
-------

============================== ============== ============== ==========
Figure                         run P13        run P14        Limit
============================== ============== ============== ==========
setup WNS at SS (flow)         +67.0 ps       +104.3 ps      0
hold WNS at FF (flow)          +5.0 ps        +5.0 ps        0
taps at SS (flow)              280 to 296 ps  212 to 226 ps
top registers' mean at SS      560.4 ps       445.5 ps
top cell area                  8,561.9 um2    8,516.0 um2
top hold cells                 10.55%         8.77%          10%
router violations              0              0
============================== ============== ============== ==========

The own checks on this layout are in run C04. Its first whole sign-off failed ``electrical`` on the
slew of two hold cells, which the ECO now swaps for buffers (commit 6f6b629); the whole sign-off of
that layout is run P15, and its own checks run C05.
