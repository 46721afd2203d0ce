Run P07: the plane's H-tree and the top's own tree
==================================================

``make chp_plane-cts`` on four threads, RTL of the working tree, the partition's own views (slow and fast).
``flow/chp_plane/clock.tcl`` builds the top's own tree first, with the partitions taken off the clock net,
then hangs it and the eight partitions on the H-tree. The H-tree starts with a buffer under the
``core_clk`` pin on the notch edge, runs one trunk of two hops to the centre of the partitions' clock
pins (218.6, 112.3 um with the 30 um band), and branches there only, from a column of nine inverters in
the fence's window. Every branch then has the same five hops of 51.1 um between INVx11 inverters, whose
input (5.9 fF) matches the partition's clock pin (6.2 fF). Branches whose tap lies near the centre fold
along the band and zigzag across it, so that each hop still spans exactly 51.1 um from cell to cell.
The top's tap is a ninth INVx11, 14 rows above the centre, followed by a second inverter that restores the
clock's sense ahead of the top's tree.

Tap arrivals, midway between early and late, from ``build/chp_plane/reports/cts.taps.rpt`` of the first
run, before the top's flops were swapped to scan flops::

    slow   taps 9  210.0 to 216.2 ps  spread 6.2 ps  target 20.0 ps
    slow   top registers mean 525.5 ps, partitions' registers mean 523.8 ps
    fast   taps 9  132.1 to 136.4 ps  spread 4.3 ps  target 20.0 ps
    fast   top registers mean 309.8 ps, partitions' registers mean 298.8 ps

The top tap is the earliest by 2 to 6 ps, from its slightly lighter pin. The partitions' registers are
taken as their tap plus the partition's own insertion, read from the clock tree path tables of its view
at the tap's slew (307 ps slow, 162 ps fast).

The top's tree
--------------

The stock tree with BUFx4 and BUFx8 reached the top's registers 390 to 500 ps after the pin and spread
them over 120 ps, since the 136 clock gates' branches are later than the plain registers and the tree
pads the rest to meet them. BUFx8 to BUFx16f with a skew limit of 45 ps brought it to 310 to 350 ps and
a spread of 44 ps. Building -clk_nets on the tap net and on each gate's net gave 80 ps of skew, so the
tree is built whole before the H-tree is put above it. Held to M6 and M7 for its upper levels, as the
H-tree is at routing, the same tree spread its registers over 110 ps, so it is built on the signal layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - no scan
     - scan, 30 um
     - scan, 45 um
     - scan, 50 um
   * - tap spread slow / fast
     - 6.2 / 4.3
     - 6.1 / 4.0
     - 2.4 / 1.5
     - see P08
   * - tap arrival slow
     - 210-216 ps
     - 234-240 ps
     - 233-235 ps
     -  
   * - top registers after partitions'
     - +1.7 ps
     - +52.6 ps
     - +80.6 ps
     -  
   * - register spread slow
     - 40.2 ps
     - 43.3 ps
     - 27.8 ps
     -  
   * - hold buffers (area share)
     - 3,777 (3.9%)
     - 12,044 (10.6%)
     - 11,073 (11.2%)
     -  
   * - setup WNS after repair
     - -53.1 ps
     - -90.8 ps
     - -263.3 ps
     -  

Scan flops slow the top's tree, which then ended 53 to 97 ps after the partitions' registers, and one
delay buffer can only make it later; that misalignment cost about 8,000 hold buffers on the paths from
the partitions into the top's registers. Once the centre fence was off (P08) the stock tree came out
shorter and the top's registers fell to within 17 to 40 ps of the partitions' at both corners.

Later changes to the tree, each judged on the routed taps (P08):

- Every branch now ends on a tap inverter beside the partition's pin (and at the root of the top's
  tree), so that the last hop is a net between the tree's own cells. As a leaf net into a partition's
  clock pin it had been routed partly on M4 and M5, and equal lengths then arrived up to 26 ps apart.
- The rule doubles the spacing only. M6 and M7 allow no width between 0.032 and 0.16 um, and with a
  doubled width the router dropped the rule whole, spacing included (DRT-9973).
- The tree's cells keep 12 rows off the band's edges.
- Nets of the tree are named apart from its cells, since the sign-off's netlist reader refuses a net
  and a cell of one name.

=================================== ============== ============== ==============
Final stage, extracted              slow           fast           target
=================================== ============== ============== ==============
tap arrivals at CTS                 330.9-335.6 ps 243.9-246.4 ps
tap spread at CTS                   4.7 ps         2.4 ps         20 ps
tap arrivals, routed                277.1-300.0 ps 196.8-213.0 ps
tap spread, routed                  22.8 ps        16.2 ps        20 ps
top registers, root to flop         534.7-561.4 ps 343.4-360.6 ps 600 ps
top registers' mean / partitions'   549.0/588.5 ps 351.6/362.1 ps
=================================== ============== ============== ==============

The routed spread moves with the router's detours from run to run: 19.0, 19.9 and 22.8 ps at the
slow corner on the same tree. It stays within the target only where every hop keeps its length, which
the router does not promise without a length rule on those nets.

Not checked here: the H-tree's DRC in sign-off's deck.
