Own checks
==========

The sign-off command judges each level on its own. The checks below cover
what it does not measure: timing and clocks across both levels, the
floorplan figures of the plane, the cell mix, the scan chains in
simulation and a four-state reset. Each is a make target that prints one
closing line, ``PASS`` or ``FAIL`` with its figures, and exits non-zero on
a miss. A missing input, a line that a script cannot read or a run that
times out is a failure. Scratch output goes to ``build/checks/``.

The checks read the partition's final layout and the top's. Until the
top's final layout exists, the newest stage of the top stands in, the
output names it, and the check fails for that reason alone if its figures
are met. Each check has bad inputs in ``tests/cases/`` and a target that
runs them and expects the failure with a given message.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Target
     - Measures
     - Limit
     - Bad cases
   * - ``check-flat-timing``
     - setup and hold WNS and TNS of the flat plane at SS and FF, and the
       worst path of each class
     - no negative slack
     - ``check-flat-timing-cases``, ``check-stitch-spef-cases``
   * - ``check-flat-shift``
     - the same in the shift mode, the worst scan hop of each class, each
       scan port's slack and clocks, and the clock gates and scan flops
       that the mode holds
     - no negative slack, every gate open and every scan flop shifting
     - ``check-flat-shift-cases``
   * - ``check-clock-tree``
     - the nine tap arrivals, root-to-flop insertion and flat skew at SS
       and FF
     - spread 20 ps, insertion 600 ps, skew 100 ps
     - ``check-clock-tree-cases``
   * - ``check-channels``
     - partition utilization and the channels between neighbouring
       partitions
     - 54% within the floorplan check's tolerance, 12 um, no cells
     - ``check-channels-cases``
   * - ``check-slvt``
     - SLVT cells over all cells of the plane
     - 35%
     - ``check-cell-share-cases``
   * - ``check-hold-buffers``
     - hold-buffer area over cell area, per level and for the plane
     - under 10%
     - ``check-cell-share-cases``
   * - ``check-scan-shift``
     - a shift through every chain of the partition and of the top, and
       the balance of the top's ``core_clk`` chains
     - the traced length and polarity, chains 0 to 8 within 2% of their
       mean
     - ``check-scan-shift-cases``
   * - ``check-reset-x``
     - unknown control outputs after reset, in four states
     - none
     - ``check-reset-x-cases``
   * - ``views`` (its last step)
     - the hand-off views of both levels against each other and against
       the final layouts
     - every view agrees
     - ``views-check-cases``

``make -k checks`` runs them all, past a failing one, and
``make checks-cases`` runs every bad case.

Flat timing
-----------

``scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in OpenSTA,
once at SS and once at FF, side by side on one thread each. A session
links the top's netlist with the partition's final netlist, which the
partition's sign-off run writes beside its parasitics, and reads that
SPEF into every partition instance (``read_spef -path u_portN``). The
top's own SPEF is read where the top's sign-off run has written it.

Each SPEF holds only its own side of a net that crosses a partition's
edge: the top's from its cells to the partition pin, the partition's from
the pin to its cells. Read side by side, neither network reaches from the
driver to the loads, and the timer times such a net with pin capacitance
alone. Up to run C04 the session did so, and it read the output of
``u_port4/srsp_state[2]`` against 0.44 fF in place of 9.24 fF, which made
hold from the partitions into the top up to 55 ps too pessimistic and
boundary setup optimistic. ``scripts/stitch_spef.py`` therefore writes the
top's SPEF again before each session, with every net that touches a
partition pin joined to the partition's net of that port (6,824 nets and
6,848 pins in run C05): the partition's cells become connections of the
top's net, the two wires meet at a node where the pin was, and coupling
capacitance is grounded, as the timer grounds it by default. It fails on
a line it cannot read, on a pin whose port has no net in the partition's
SPEF, and on units that differ; ``check-stitch-spef-cases`` shows each.
The nets left without parasitics are those with no load, such as unused
partition outputs and tie cells (781 drivers in all).

The constraints of the top (``constraints/chp_plane.func.sdc``)
are read with the clock tree taken as built, so the port budgets count
from the mean arrival over the registers of both levels, and all clocks
are propagated. The register files carry 10% derates, as in the
partition, because they have a typical view only.

The sequential libraries are copied to ``build/checks/liberty/`` without
the condition on the clock gates' clock arcs. Without that copy the timer
passes no clock through a gate whose enable is held, and its registers
go untimed.

The worst path to every endpoint is classed by the level of its start
and its end: top to partition, partition to top, partition to partition,
within a partition and within the top. Ports count as the top. The check
prints each class's worst slack, its failing endpoints and the path, and
fails on any negative setup or hold slack. The reports of those paths
are in ``build/checks/flat/CORNER.SIDE.CLASS.rpt``. A session of 190,000
cells takes about ten minutes, most of it in the constraints' mean
arrival and the first timing update.

The judges read the figures that the sessions write. The bad cases are
figure sets: one with a hold slack of -6.5 ps at FF, and one cut short
as a session that stops would leave it. A good set must pass, to show
that the judges can.

Flat timing in shift
--------------------

``make check-flat-shift`` runs the same session in the ``shift`` mode
(``scripts/flat_timing.sh`` with ``shift`` as its last argument) and
writes ``build/checks/flat/shift.CORNER.*`` beside the functional
session's files. It reads ``constraints/chp_plane.shift.sdc``, in which
both clocks run at 10 ns, chain 9 shifts on ``ahb_clk`` and the other
chains on ``core_clk``, and every port takes half the shift period.

``scan_en`` and ``test_mode`` are held high at the top's ports, as the
partition's own shift constraints hold them at its pins. In the flat
netlist the constant reaches the partitions only through the top's
buffers, so the session counts the clock gates and the scan flops whose
``SE`` pin is at 1, over both levels, and the check fails unless every
one is (2,344 gates and 61,071 flops).

A scan hop is a path that ends on a scan flop's ``SI``, on the ``D`` of a
lockup latch (``scan_lockup_N``) or on a ``scan_out`` port. The session
writes the worst scan hop of each class beside the worst path of the
class (``scan_top_to_partition`` and so on), and the worst setup and hold
path from each ``scan_in`` port and to each ``scan_out`` port with the
clocks that launch and capture it. The check fails on any negative
slack, on a class or a class's scan hops without a path, on a scan port
without a path, and on a scan port of chain 9 that is not timed on
``ahb_clk`` at both ends, or of another chain on ``core_clk``. The
lockup latches are timed as latches that open on the falling edge, so a
hop that leaves one has half a shift period of hold margin. A session
takes about five minutes.

The bad cases in ``tests/cases/flat_shift/`` are figure sets: a hold
slack of -3.2 ps on a scan hop from a partition into the top at FF, one
partition's 276 clock gates left to their enables at SS, no scan hop
between partitions, and chain 9's input timed on ``core_clk``. The good
set (``tests/cases/flat_figures/good/shift.*``) must pass.

Clock tree
----------

The same session walks the clock network from the ``core_clk`` port
through buffers, inverters and clock gates. A partition's tap is the
input of the first cell behind its ``core_clk`` pin. The top's tap is
found where a branch feeds the top's registers and no partition, and is
followed through the H-tree's single stages (``clk_htree_*`` and
``clk_top_tap``) to the first cell behind them: the root of the top's own
tree, or a delay buffer that the clock stage put ahead of it, which
belongs to the top's tree as a partition's clock root belongs to the
partition. A top register on a net that the partitions
share, or top registers under more than one branch, leave the top with
no tap, and the check fails. Tap arrivals are those of the rising edge
at the root, midway between early and late, so an inverting stage ahead
of a tap is allowed for.

Insertion is the latest late arrival at any flop clock pin, counted from
the clock source, which includes the port's driving cell of the
constraints. Skew is the spread of the middle arrivals over every flop
of a clock, flat, without regard to whether two flops share a path.
The register files' clock pins count among the flops, since their
Liberty does not mark them as macros. The limits are those of the
specification: tap spread 20 ps, insertion 600 ps and skew 100 ps, at
SS and at FF. The bad case moves the top's tap 31 ps later.

Utilization and channels
------------------------

``scripts/check_channels.py`` reads the partition's final DEF and the
top's DEF with the LEF cell sizes. Utilization counts cells, taps and
macros over the partition's die and leaves fill and decap out. Its
target and tolerance are the floorplan check's (``chp_port_CHECK_ARGS``
in ``mk/flow.mk``, 54 and 4 points). The partitions' outlines in the top
come from the partition's own die, placed at each instance. A channel is
the gap between two partitions of one row that face each other, six in
all, and must be at most 12 um wide and hold no cell. The bad cases move
``u_port1`` east until its channel to ``u_port0`` is 19 um wide, place
one cell in that channel, and shrink the partition's die.

SLVT and hold-buffer shares
---------------------------

``scripts/check_cell_share.py`` counts the logic cells of the partition's
final DEF and of the top's DEF (fill, decap and taps left out), and
counts the partition eight times for the plane. SLVT cells are those
whose name ends in ``_ASAP7_75t_SL``. The share is judged over the plane
against 35% and printed for each level.

Hold buffers are the cells that hold repair inserted. Repair names each
one ``hold<N>``, and the check takes only those that are missing from the
level's placed layout (``place_dp.def``), where no hold repair has run.
A cell of that name that is no buffer fails the check. Their area over
the level's cell area must be under 10% at each level and for the plane.
The bad cases turn every RVT cell of the partition into SLVT, and size
every hold buffer of the partition up to ``BUFx24``.

Scan shift
----------

``scripts/scan_shift.py`` traces each chain of a netlist from
``scan_in[c]`` through buffers and inverters, scan flops (``SI`` to
``QN``) and lockup latches to ``scan_out[c]``. At the top a chain that
enters a partition takes the length and polarity traced in the
partition. A chain that branches, stops or ends at another output fails,
as does a scan flop on no chain. Spare flops (instance names beginning
with ``spare_``) are counted and left out of that rule, and one that sits
on a chain fails. At the top the trace also judges the balance. Every
chain but chain 9 must lie within 2% of the mean length of those chains
(``--balance 2 --apart 9`` in ``mk/checks.mk``). It then writes a
testbench that holds
``scan_en`` and ``test_mode`` high, drives a random pattern into every
chain in the low phase of the clock and reads the chain ends in the high
phase, after the lockup latches have closed. Each chain must give the
pattern back after exactly its traced length of cycles, inverted when its
count of inversions is odd. The scan flops have only ``QN``, so a chain
with an odd number of flops inverts.

The partition's netlist is its final one (``build/chp_port/final/``), and
the top's is its final one or, until that exists, its newest stage. The
netlist runs in Verilator with cell models that Yosys makes from the
typical Liberty, the project's clock gate model and empty fill and tap
cells, from a random start state. The partition takes about a minute and
the plane about ten. One bad case ties one scan flop's enable low in the
partition's netlist, which the trace cannot see and the shift must. The
other swaps port 5's scan outputs 0 and 3 in the top's netlist, which
takes a partition chain off chain 5 and leaves it about a quarter
shorter than the others. That case runs the trace alone, which judges
the balance.

Four-state reset
----------------

``tests/reset_x/reset_x_tb.sv`` instantiates the plane's RTL, holds both
resets for 20 core cycles and then checks on every falling core edge for
300 cycles that no control output is unknown: each link port's receive
credits, transmit valids and ready, and ``ahb_hreadyout``, ``ahb_hresp``
and ``irq``. Meanwhile it grants four transmit credits of each kind on
every port, sends one coherent read on port 0 and reads the ID register.
The read must reach every port as seven forwarded requests and one
acknowledgement, so that the check cannot pass on an idle plane. It runs
in the simulator in four states (``tools/checks.mk``), and
``scripts/check_reset_x.py`` judges the simulator's status and the
bench's closing line. The bad case is a copy of the partition's transmit
unit whose request credit counter is not reset.

Hand-off views
--------------

``scripts/check_views.py`` reads every view that ``make views`` writes
and the final DEF of each level. The abstract must have exactly the
netlist's ports as signal pins, each on the layer and at the place that
the DEF gives and on the edge that the floorplan sets, obstructions over
the whole outline but for the ways to the pins, and the DEF's straps as
supply pins. The plane's abstract must also give the L as its outline and
hold nothing in the notch. Each Liberty view must be its corner's library
with one cell and the netlist's ports and directions, and each SPEF the
level's with the same ports and no net that the netlist lacks, so that an
extraction of an older layout fails. Each mode's constraints must create the
level's clocks, name only its ports and pins and bound every port. The
plane's netlist must place ``chp_port`` eight times without defining it,
and its GDS must hold the partition's own layout, eight times, and no
mask shape in the notch. The bad cases take a signal pin out of the
plane's abstract, block the notch on M6 as the layout tool's abstract
does, give the fast view the slow corner's voltage and rename one net in
the partition's slow parasitics.
