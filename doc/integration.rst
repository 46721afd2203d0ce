Integration notes
=================

``chp_plane`` is one coherence plane, placed four times on the chip, once
per address slice. Each plane is an L-shaped block whose bounding box is
514.404 x 262.440 um. The chip's service controller fills the northeast
notch, 203.796 x 101.250 um, so the L itself covers 114,366 um2. Eight
socket link layers abut the plane, five along its south edge and three
along the north edge of its west leg, and the service controller reaches
the register port, clock, reset and test pins along the notch's south
edge. The plane holds eight copies of the hardened partition ``chp_port``
(``u_port0`` to ``u_port7``), which are delivered as views of their own.
The ports and registers are specified in the interface document, and the
floorplan in the plane specification.

Views
-----

``make views`` writes the hand-off views of both levels under
``build/views/``, one folder a level, checks them against each other and
against the layouts they came from (``scripts/check_views.py``), and
lists their checksums in ``SHA256SUMS``. By default the views come from
the build folder's own layouts, and ``VIEWS_SOURCE`` names another build
folder. ``make views-timing`` then times each level from its views alone
in the open timer, as an integrator's timer reads them.

The views listed here were made from the layouts of release 1.2.1 (run
021): the partition and the plane that ``make chp_port-gds`` and ``make
chp_plane-gds`` build from the repaired RTL (final DEFs sha256
``309309f1...`` and ``2448fbbc...``, the same in the release clone of run
022), and the extraction of their sign-off runs in run 021. ``make views
views-timing view-flat`` ran in that build after the own checks, and all
14 consistency checks passed.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File (each level in its folder)
     - Corner or mode
     - Made from
   * - ``chp_port.gds``, ``chp_plane.gds``
     -
     - the final DEF with the cell layouts merged in by KLayout; the
       plane's also holds the partition's GDS under ``chp_port``, placed
       eight times (``chp_port-gds``, ``chp_plane-gds``). Sign-off's
       ``drc`` and ``lvs`` judged each GDS and passed: 0 markers judged
       and 0 opens or shorts, the partition (36 of its 100 windows) and
       the plane (281 of its 1,404 windows) in run 022; the
       kit has no LVS deck, so ``lvs`` traced the metal to the cells' and
       the register files' pins, and the register files have no layout
   * - ``chp_port.lef``
     -
     - the layout tool's abstract, every used layer closed over the die,
       with a way cut to each signal pin (``chp_port-views``)
   * - ``chp_plane.lef``
     -
     - the same abstract of the plane, clipped to the L, with a way cut to
       each signal pin, the M8 straps added to the supply pins and the
       outline as an ``OVERLAP`` polygon (``scripts/plane_abstract.py``)
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT, FF
     - ``write_timing_model`` on the final layout with its own extraction,
       one corner a session, from the ``func`` constraints without their
       drivers and with ``scan_en`` and ``test_mode`` free; the plane reads
       the partition's view of the same corner
   * - ``<level>.v``
     -
     - the final netlist of the ECO stage, without power connections; the
       plane's instantiates ``chp_port`` and does not define it
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - SS, TT, FF
     - sign-off's extraction of the final layout (run 021); ASAP7
       has one set of extraction rules, so the three files hold the same
       values
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``func``, ``shift``
     - the mode's constraints as the timer holds them once read on the
       final layout at SS and FF in one session, written with
       ``write_sdc``

The constraints files need none of the project's procedures. Their port
budgets count from a named register clock pin near the mean arrival at
both SS and FF (``-reference_pin``), so they are read with the level's
netlist. Times are
in ps and loads in fF, the units of the cell libraries, and each file
keeps its mode's case analysis, drivers and loads.

The timing views model an ideal edge at the clock pins. Their writer
leaves out path exceptions with ``-through`` or ``-to``, which makes the
model tighter than the layout where such an exception meets a port. The
``scan_en`` and ``test_mode`` pins are timed as ordinary inputs in every
view.

Read back from the views alone (``make views-timing``, run 021):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level, mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``chp_port``, ``func``
     - +85.9
     - +34.0
     - +209.4
     - +7.0
   * - ``chp_port``, ``shift``
     - +4,639.9
     - +34.0
     - +4,799.0
     - +9.8
   * - ``chp_plane``, ``func``
     - +57.5
     - +29.2
     - +303.6
     - +6.5
   * - ``chp_plane``, ``shift``
     - +851.6
     - +29.2
     - +1,009.7
     - +6.5

Sign-off gave +85.5 ps setup and +7.0 ps hold for the partition, and
+57.5 ps setup at SS and +7.2 ps hold at FF for the plane (run 021).
At release 1.1 the plane's read-back missed hold at FF by 0.6 ps on one
link input (``lnk7_rx_dat_data[6]`` at ``u_port7``), which sign-off
timed at +3.3 ps. Both timers traced the same path, with the same
driver, parasitics, clock and hold time at the partition's pin. They
differed only in the register that the budget counts from: those
constraints were written with the slow corner alone, so their reference
was the register nearest the mean at SS, whose early edge at FF came
3.9 ps before that of the register that sign-off chooses at FF (run
P20). The constraints are now written with both corners loaded, and the
plane's ECO repairs the link ports' hold from the register that sign-off
chooses at FF, with 3 ps more on the link inputs for the register that
sign-off picks on its own extraction (run P21).

Outline and notch
-----------------

The database holds rectangular dies only, so the layout tool's abstract
has the bounding box for its size and blocks the notch on every layer.
The plane's abstract keeps that size, but its obstructions cover the L
alone and leave the notch open on every layer, Pad included, so that the
service controller can be placed and routed there. The L is given as a
polygon on the ``OVERLAP`` layer:

   (0, 0), (514.404, 0), (514.404, 161.190), (310.608, 161.190),
   (310.608, 262.440), (0, 262.440) um

The kit's technology LEF has no ``OVERLAP`` layer, so OpenROAD warns
(ODB-0176) and drops the polygon. The polygon stands last in the
obstructions, because that reader drops everything after it. A placer
that reads only the size sees the notch as part of the block, and the
service controller must then be placed by hand.

Inside the L, M1 to M9 are closed but for a way from each signal pin to
the edge that it faces, 0.072 um wider than the pin on each side on M5.
Pad is left open over the whole L for the bumps, because the plane draws
nothing on it.

The GDS holds no mask shape in the notch. Three marker layers come from
the DEF and are no mask: 235/0 is the die's bounding box, notch included,
31/0 holds the placement blockages, one of them over the notch, and 32/0
the placement regions.

Pins
----

Every signal pin of the plane is on M5, 0.024 um wide and 0.144 um long,
with its outer end on the edge (the notch's pins two tracks inside it).
The counts are those that the check of ``make views`` read from the
abstract and the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Pins
     - Count
     - Side
   * - ``lnk0_*`` to ``lnk4_*``
     - 1,825
     - south edge, each port's 365 pins within its partition's span,
       x = 3.6 to 96.0 um for port 0 and 102.8 um further for each next
       port
   * - ``lnk5_*`` to ``lnk7_*``
     - 1,095
     - north edge of the west leg (y = 262.44 um), above ports 0 to 2 in
       x
   * - ``core_clk``, ``core_rst_n``, ``ahb_*``, ``irq``, ``scan_en``,
       ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 113
     - the notch's south edge (y = 160.950 to 161.094 um), x = 311.6 to
       511.5 um, about 1.78 um apart; ``core_clk`` first from the west
       at x = 311.628 um
   * - ``VDD``, ``VSS``
     -
     - M9 and M8 straps, see Power

The partition's 861 signal pins are on M3 and M5: its 365 link pins on
its south edge and its 496 top-facing pins on its north edge, which the
plane mirrors for ports 5 to 7. Every port of the plane has a buffer next
to its pin, the link ports' in the strip of eight rows (2.16 um) between
the partitions and the die's edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Clock
     - Period
     - Mode
     - Mean arrival at the registers (SS, ``make views``)
   * - ``core_clk``
     - 1.176 ns
     - ``func``
     - 447.7 ps at the plane's own registers, 229.4 ps inside the partition
       from its pin
   * - ``ahb_clk``
     - 4.0 ns
     - ``func``
     - 68.4 ps
   * - both
     - 10.0 ns
     - ``shift``
     - as in ``func``

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift``
both are 1. ``ahb_clk`` is asynchronous to ``core_clk``.

``core_clk`` drives an H-tree of LVT cells that starts at a BUFx12 under
the pin and runs on M6 and M7 through one CKINVDCx20 to the centre of the
partitions' taps, then through INVx11 stages in branches of equal length
(four hops of 66.5 um) to nine taps, one per partition and one for the
top's own tree (``flow/chp_plane/clock.tcl``). The tree
was built, and the plane timed at sign-off, with a BUFx8 driving the pin, as the
constraints set it (``set_driving_cell``). The chip's clock driver must
be at least as strong as a BUFx8 at the pin, whose capacitance is 2.31 fF
in the SS view, since the port budgets count from the mean arrival timed
with that driver; a weaker one was not timed. The timing views model an
ideal edge: with it the plane's own
registers see core_clk 432.3 ps after the pin at SS and 302.7 ps at FF on
average (``make views``). Timed flat over both levels, the taps spread by
4.4 ps at SS and 7.7 ps at FF, against 20 ps, and the latest flop sits
534.9 ps behind the pin at SS and 359.6 ps at FF, against 600 ps (run
C08; the taps are listed in the plan's clock section). Nine of the
H-tree's stages are the RVT twin of INVx11, chosen on sign-off's
parasitics of this layout (``flow/chp_plane/htree_trim.tcl``, run 021); a
layout whose band is routed again needs its own trim.

Link layer
----------

Each link layer abuts the plane's south edge (ports 0 to 4) or the west
leg's north edge (ports 5 to 7) along its partition's span, and reaches
the pins from outside on M5. The plane's outermost row along those edges
holds no cell, so that the rails' via stacks clear the pins, and the
strip behind it holds the ports' buffers.

Port budgets count from the mean arrival of ``core_clk`` at the plane's
registers (426.3 ps after the pin at SS), not from the pin.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Max (ps)
     - Min (ps)
     - Driver, load
   * - link inputs (``lnk<k>_rx_*`` data, valid and ``lnk<k>_tx_*_credit``)
     - 420
     - 0
     - BUFx2
   * - link outputs (``lnk<k>_rx_*_credit``, ``lnk<k>_tx_*`` data and
       valid, ``lnk<k>_ready``)
     - 420
     - 0
     - 2 fF
   * - AHB-Lite inputs and outputs, against ``ahb_clk``
     - 1,600
     - 0
     - BUFx2, 4 fF
   * - ``irq``
     - 588 (half a period)
     - 0
     - 4 fF

Between the plane's pin and the partition's link pin sit the port buffer
and a few um of wire, taken as 40 ps, so the partition was built to a
link budget of 460 ps (budgets document). A minimum of 0 ps means that an
input must hold until the mean arrival and that an output may change right
after it. The link registers of the eight partitions lie within the tap
spread of that mean.

The link layer's own obligations (credits, ready, line order) are in the
interface document, and the plane does not check them.

Power
-----

The plane has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at SS. Its supply pins are straps:

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Layer
     - Width
     - Count (VDD, VSS)
     - Place
   * - M9
     - 1.6 um
     - 95, 95
     - upright over the whole L, one of each net every 5.4 um; in the
       east of the south part they end 1 um short of the notch
       (y = 160.19 um)
   * - M8
     - 0.6 um
     - 216, 216
     - across each partition, in groups 10.8 um apart, under M9

The bumps land on M9. The M8 straps are pins too, but M9 covers them, so
they can be reached only through M9. Each group over a partition has
three straps of each net, built by one strap definition (run P14).

The static drop is held within 3% of the supply, shared as 2.0% (14 mV)
for the plane's top level, from its M9 pins to the partitions' M5 supply
pins and the band's rails, and 1.0% (7 mV) for the partition, from its
M5 pins. The plane's sign-off feeds each net at its M9 pins and draws
18.59 mW in each partition, the partition's own figure (run 021), which
counts its register files at 1.2 mW per 128x64 and 0.8 mW
per 64x64 and their clock pins at the energy that their Liberty gives
each edge, gated to the cycles that read or write. The partition drops
0.17% on VDD and 0.17% on VSS, and the top 0.69% on VDD and 0.92% on VSS
(run 022), within its share.

Scan
----

Each chain ends on a lockup latch of its own clock that opens on the
falling edge, so ``scan_out`` changes after the falling edge and its
budget counts from that edge. The scan flops' QN output inverts each
segment, and a chain marked as inverting delivers the complement of what
entered it. Lengths and polarity are those that run C08 traced in the
final netlists and shifted in simulation (``scripts/scan_shift.py``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Chain
     - Flops
     - Clock
     - Inverting
     - Route
   * - 0, 1, 3
     - 6,786 each
     - core_clk
     - no
     - chain (k - p - 1) mod 5 of each port p of ``u_port0`` to ``u_port4``
       other than port k, then a tail of the top's flops
   * - 2, 4
     - 6,787 each
     - core_clk
     - yes
     - as chains 0, 1 and 3
   * - 5, 7
     - 6,786 each
     - core_clk
     - no
     - chain k - 5 of ``u_port5`` to ``u_port7`` in turn, with chain 3 of
       port k after that of the same port, then a tail of the top's flops
   * - 6
     - 6,787
     - core_clk
     - yes
     - as chains 5 and 7
   * - 8
     - 6,787
     - core_clk
     - yes
     - the top's other ``core_clk`` flops, by location
   * - 9
     - 87
     - ahb_clk
     - yes
     - the ``ahb_clk`` flops

Chain k starts at ``scan_in[k]`` and ends at ``scan_out[k]``, both on the
notch's south edge. Each partition has four chains of 1,657, 1,657, 1,657
and 1,658 flops, the first three inverting. Spare flops lie on no chain.
The longest chain shifts in 67.87 us at 100 MHz.

Resets
------

``core_rst_n`` and ``ahb_rst_n`` are active low. Each is asserted
asynchronously at its synchronizer in the top and released synchronously,
so the chip can drive them from any source. Their wire to the
synchronizers is bounded by one core period (1,176 ps), with no hold
check, and in ``shift`` ``test_mode`` holds the synchronizers released.
The plane distributes the core reset through registered stages, so the
top and all eight partitions enter and leave reset on the same edge, and
all eight ``lnk<k>_ready`` outputs rise in the same cycle. No ordering
between the two resets is needed, and each can be asserted alone.

Both clocks must run while their resets are low, and a low pulse of any
length is a full reset of its domain. The core logic, ``lnk<k>_ready`` and
every link output take the core reset on the fifth ``core_clk`` edge after
``core_rst_n`` falls. The bus side takes the AHB reset by the third
``ahb_clk`` edge after ``ahb_rst_n`` falls. Until then ready and the
link outputs go on as before, and ``ahb_hreadyout`` is 1 from the fall
of ``ahb_rst_n``.

While the core domain is in reset every AHB access ends with ERROR. An
AHB reset alone leaves the core running with its register values. After
``ahb_rst_n`` rises, the AHB master must keep the bus idle for four
``ahb_clk`` cycles, since the port ignores transfers until its own
synchronizer has released it.

Open items
----------

One row of ``signoff/pending`` stands, and it does not bear on the views:
the line rate, 8.163 cycles per line against 8.0 (runs 011, 013 and 017).
Every other figure of the plan is met on these layouts (runs 022 and
C08). The plane's timing views, read back alone, meet setup and hold at
SS and FF (above).

The views themselves leave these open: the outline polygon needs an
``OVERLAP`` layer in the reader's technology, the timing views model an
ideal clock edge and leave out exceptions with ``-through`` or ``-to``,
and the register files inside the partition have a typical-only model,
so every timing figure through them is an estimate. The plane's timing
views come from the plane's sign-off parasitics on the partitions' views;
the flat session finds the partitions' views at most 2.5 ps optimistic
on hold at the top's registers fed from a partition at FF, against the
5 ps of margin that the top keeps, and up to 9.5 ps optimistic at the
link outputs, whose flat hold slack is +62.0 ps or more (``make
view-flat`` in run 021). The abstract leaves the notch open on every layer, where a view
with the notch obstructed would keep the service controller out of it.
