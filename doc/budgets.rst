Partition budgets
=================

Every ``chp_port`` port facing the top is registered on both sides. The
partition drives it from a flop, or takes it into a flop next to the pin,
and the top does the same at the other end, so each boundary path is one
cycle shared between the two levels. The period T is 1.176 ns. Port delays
at the partition count from the mean clock arrival at its registers, as
the top's do, so the clock insertion does not enter them.

.. list-table:: Setup budgets at the partition pins
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Input delay, max
     - Output delay, max
     - Partition keeps
   * - top-facing (``req_``, ``cmd_``, ``wake_``, ``fwd_``, ``srsp_``,
       ``mrsp_``, ``done_``, ``xin_``, ``xout_``, ``cfg_``, ``sts_``)
     - 0.70 T = 823 ps
     - 0.70 T = 823 ps
     - 0.30 T = 353 ps
   * - ``core_rst_n``
     - 0.70 T
     -
     - 0.30 T
   * - link (``lnk_``)
     - 460 ps
     - 460 ps
     - 716 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in
       ``shift`` (10 ns)
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns

Clock uncertainty is 30 ps for setup and 10 ps for hold, with 5% derates
early and late on cells and nets, and 10% on the register-file macros,
which have a typical view only. The minimum delays are the subject of the
hold budget below.

Top-facing ports
----------------

The top takes 0.70 T because its side of a boundary path holds the long
wires. Its worst path is a crossbar beat. The beat leaves port 4's
crossbar edge and runs to the multiplexer and register beside port 5, at
the far end of the L, about 396 um along the band and 30 um across it.
Its worst launch is a command or merged response from the central logic,
about 250 um from port 4. The partition's side is short by comparison,
because its port flops stand next to their pins.

The figures below are estimates at SS. Cell delays are from the ASAP7 RVT
tables (a flop's clock-to-output about 90 ps, its setup about 20 ps, a
buffer about 40 ps). Repeated wire on M4 and M6 is taken as about 70 ps
per 100 um until the first placement measures it.

.. list-table:: Top's side, 823 ps
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Into the top (ps)
     - Out of the top (ps)
   * - top flop, clock to output
     -
     - 90
   * - repeated wire, 426 um in, 250 um out
     - 300
     - 175
   * - 8-to-1 multiplexer
     - 90
     -
   * - top flop, setup
     - 20
     -
   * - setup uncertainty
     - 30
     - 30
   * - late derate, 5%
     - 20
     - 15
   * - total
     - 460
     - 310
   * - margin
     - 363
     - 513

.. list-table:: Partition's side, 353 ps
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Input (ps)
     - Output (ps)
   * - flop, clock to output
     -
     - 90
   * - pin buffer
     - 40
     - 40
   * - route between pin and flop, up to 20 um
     - 15
     - 15
   * - flop, setup
     - 20
     -
   * - setup uncertainty
     - 30
     - 30
   * - port register's spread about the mean
     - 30
     - 30
   * - late derate, 5%
     - 5
     - 10
   * - total
     - 140
     - 215
   * - margin
     - 213
     - 138

The margins are kept on the top's side for the detours of a congested
band and for any logic that a unit places in the boundary cycle, such as
the arbiter's queue write. The
partition's margin pays for flops that cannot stand right at their pin,
such as the wake path's store output.

Link ports
----------

The specification gives the link layer 420 ps at the plane's pins,
counted from the mean clock arrival. Between a plane pin and the
partition's link pin sit the top's port buffer in the strip and a few
micrometres of wire, taken as 40 ps (a buffer at SS, about 35 ps, and the
wire). The partition's link budget is therefore 420 + 40 = 460 ps, and it
keeps T - 460 = 716 ps for its own part. The link registers of the eight
partitions lie within the tap spread (20 ps) of each other, so the plane's
budget holds for all of them with one number.

Hold
----

Every minimum delay at the partition pins is 0.0 ns, from the mean clock
arrival. Each level therefore meets hold on its own as if the other side
had no delay, with the 10 ps hold uncertainty. The flat analysis adds what
the budget cannot see, namely the difference between the real launch and
capture clocks of a boundary path.

.. list-table:: Flat hold residual at FF, per boundary path (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - tap spread
     - 20
   * - derates on the uncommon clock path, 5% early and 5% late on about
       250 ps from the branch point to each register
     - 25
   * - hold uncertainty
     - 10
   * - required data delay
     - 55

Most boundary paths cross the band and carry some of this in their wire.
The rest is repaired in the flat run with buffers on the top's side,
about two FF buffers per path on average. At about 4,000 boundary paths (eight
partitions with some 500 top-facing pins each) that is about 8,000
buffers, or about 700 um2, near 2% of the plane's cell area against the
specification's 10%. Scan hops between neighbouring partitions leave a
lockup latch that opens on the falling edge, so they have half a shift
period of hold margin.

IR drop
-------

The specification allows a 3% static drop per rail, 21 mV at 0.7 V. The
drops of the two levels add, so the limit is shared.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Level
     - Share
     - Measured between
   * - ``chp_port``
     - 1.0%, 7 mV
     - its M5 strap pins and every cell and macro pin
   * - ``chp_plane``
     - 2.0%, 14 mV
     - the bumps on M9 and the partitions' M5 pins and the band's rails

The top takes the larger share because its grid carries the current of all
eight partitions as well as its own, over distances up to half the L
(about 250 um), on M8 and M9. A partition's current flows at most half a
strap pitch along its M1 and M2 rails to an M5 strap, and every strap is
fed by the top's via stacks along its length. Macro power is taken as
1.2 mW per 128x64 and 0.8 mW per 64x64, 5.6 mW per partition and 44.8 mW
in all. The logic's power comes from the workload run's activity.

Sign-off's drop analysis of the top draws each partition's current, as
its own sign-off run measured it (35.1 mW), at the middle of each of its
19 M5 supply pins. The top's share is then spent mostly in the 0.12 um M5
between that point and the nearest crossings of its net with the top's M8
straps, at 3.86 ohm/um, and in the via stacks there. With one 1.6 um M8
strap of each net every 10.8 um that was 3.1 to 3.4% (run P11). The grid
now puts crossings of each net 0.8, 2.4 and 4.0 um from the middle of the
pins, and M9 straps every 5.4 um for each net (run P12).

Clock insertion
---------------

Insertion is counted from the ``core_clk`` pin to the latest register
clock pin at SS, by its late arrival with the 5% derate, as the checks
document measures it. The split below was set after run C03 had 664.8 ps,
with the H-tree at 277 to 300 ps and the partition's tree at 307 to 346
ps: the H-tree then had nine RVT stages a branch, and the partition's tree
eight levels of BUFx4 and BUFx8.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - ps
     - Basis
   * - H-tree, pin to tap
     - 230
     - root, trunk stage and a branch of four 66.5 um hops of LVT INVx11
       stages, matched on every branch and trimmed with RVT twins once
       routed
   * - below the tap
     - 270
     - the partition's tree, a BUFx6f and a BUFx16f root over BUFx6f to
       BUFx16f levels, and the top's LVT tree of BUFx12 to BUFx24, whose
       registers meet the partitions' mean at FF a little ahead of it and
       stand about 30 ps before it at SS
   * - late derate, 5%
     - 25
     - on the 500 ps above
   * - margin
     - 75
     - routing, legalizing and the spread of the register clock pins
   * - limit
     - 600
     -

Run C07 measured 537.2 ps at SS, the latest clock pin a register file's
``rclk`` in ``u_port5``, behind its clock gate, and 363.5 ps at FF, with
the taps at 221.3 to 229.0 ps at SS after the trim of run P21: 62.8 ps
inside the limit. Release 1.1 (run C06) had 524.6 ps. The partition's
tree now starts behind a BUFx6f, which adds 21.6 ps at SS, and the
register files' clock pins behind their gates. The flat session joins
the two levels' parasitics at the partition pins, which adds the wire of
each partition's clock port to its tree (about 8 ps at SS).

The top's own tree starts at its tap. Its registers stand 4.6 ps before
the partitions' at FF and 31.3 ps before at SS (run P21), so paths from
the partitions into the top need less hold and give up that much setup
at SS. Since port budgets count from the mean arrival, the split matters
for skew and hold, not for the port budgets.

Each instance at its boundary
-----------------------------

The budgets above split each boundary cycle between the levels, and each
level met its share on its own: the partition in its sign-off with its
port delays (run 020), the top on the partitions' views (run 020). The
flat session of run C07 times each path across a boundary whole, from
the launching register in one level to the capturing register in the
other, with both levels' extracted parasitics joined at the pins, so its
budget is the whole cycle: no negative slack. The table gives, for each
instance, the worst slack of the paths into it and out of it (paths from
and to a neighbour's scan chain included), setup at SS and hold at FF,
which are the binding corners, and the arrival of ``core_clk`` at the
input of its clock root, after the H-tree's tap and the partition's clock
pin (``scripts/flat_timing.tcl``, figures ``boundary_*`` and ``tap``).

.. list-table:: Flat boundary slack and tap arrival of each instance (run C07)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Instance
     - Setup in, SS (ps)
     - Setup out, SS (ps)
     - Hold in, FF (ps)
     - Hold out, FF (ps)
     - Tap, SS (ps)
     - Tap, FF (ps)
   * - ``u_port0``
     - +221.8
     - +141.4
     - +13.5
     - +50.5
     - 224.8
     - 178.2
   * - ``u_port1``
     - +141.4
     - +133.1
     - +17.6
     - +32.4
     - 227.6
     - 181.8
   * - ``u_port2``
     - +133.1
     - +131.6
     - +19.1
     - +27.0
     - 224.9
     - 179.9
   * - ``u_port3``
     - +131.6
     - +132.6
     - +17.7
     - +27.5
     - 226.7
     - 182.1
   * - ``u_port4``
     - +132.6
     - +148.7
     - +20.5
     - +63.4
     - 227.0
     - 179.5
   * - ``u_port5``
     - +224.8
     - +131.5
     - +11.5
     - +39.5
     - 229.0
     - 176.1
   * - ``u_port6``
     - +132.1
     - +133.5
     - +19.1
     - +26.9
     - 225.9
     - 181.2
   * - ``u_port7``
     - +133.5
     - +210.6
     - +18.3
     - +28.9
     - 224.6
     - 179.4
   * - top's own tree
     -
     -
     -
     -
     - 221.3
     - 176.3

Every instance meets its budget at its boundary. The lowest hold figures
are the link inputs into the partitions (11.5 ps into ``u_port5``), whose
minimum budgets the top's repair counts from the register that sign-off
counts from at FF, with 3 ps more (run P21). The lowest setup is 131.5 ps,
out of ``u_port5``. The taps spread by 7.7 ps at SS and 6.0 ps at FF,
within the plan's 20 ps; ``u_port5`` is the latest at SS and the earliest
at FF, and the top's own tap the earliest at SS. A partition's tap is the
first cell behind its pin, the BUFx6f ahead of its tree's root, and the
top's the BUFx6f behind the H-tree's last stage.

Timing exceptions
-----------------

Each exception of the constraints is listed here with its reason. Every
one but the first is a crossing between ``core_clk`` and ``ahb_clk`` or
from an asynchronous input.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Paths
     - Exception
     - Reason
   * - ``scan_in[9:0]`` to the chains' first flops, functional mode
     - setup over two cycles, hold on the first edge
     - ``scan_en`` and ``test_mode`` are held low, so the scan inputs
       never reach a register's next state. The sign-off equivalence check
       proves this: it compares the final netlist, with both held low,
       register by register with the synthesized netlist, which has no
       scan. Shift mode times the same paths in one shift cycle.
   * - ``core_rst_n``, ``ahb_rst_n`` to their synchronizers
     - maximum delay of one core period, no hold check
     - asserted asynchronously and released through the synchronizers'
       own flops
   * - register handshake, request and acknowledge into their first
       synchronizer flops
     - maximum delay of one core period, no hold check
     - two-flop synchronizers take them
   * - register handshake, held address, data, direction, read data and
       error flag
     - maximum delay of one core period, no hold check
     - held stable from before the request or acknowledge that qualifies
       them until after it has been synchronized
