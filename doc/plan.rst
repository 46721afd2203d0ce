Irbis-CHP plane specification
=============================

Irbis-CHP is one coherence plane of an eight-socket hub, built in ASAP7
for 850 MHz at the slow corner (SS, 0.63 V, 100 C). The chip carries four
planes, one per address slice. A plane serializes coherent requests per
line, broadcasts each request to every socket, merges the snoop responses
with MOESI rules and moves 64-byte lines between sockets. The scheme
follows "Coherency Hub Design for Multi-Node Victoria Falls Server
Systems", sections 2 and 3 (three virtual channels, critical halves,
serialization with pended lists, the forwarded-acknowledgement rule).

The plane has two levels. ``chp_port`` is a hardened partition, placed
eight times as ``u_port0`` to ``u_port7``, one per socket. The top level
``chp_plane`` holds the central logic and the wiring between the
partitions. What is seen at the ports and registers is specified in the
interface document, and the partition budgets in their own document.

Design
------

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``chp_port_rx``
     - link ingress of the three credited channels, byte parity check
   * - ``chp_port_reqq``
     - request queue (16), store slot reservation, offer credits from the
       top
   * - ``chp_port_pend``
     - pended-request store (64x64 macro), next-pointer array of 64 flop
       entries, pend, link and wake commands
   * - ``chp_port_sb``
     - transaction scoreboard, ``TABLE_DEPTH`` entries in flops, with the
       in-order request queue and the response queue
   * - ``chp_port_ibuf``
     - ingress data buffer (two 128x64 macros, 32 lines), order per
       destination, crossbar source
   * - ``chp_port_ebuf``
     - egress data buffer (two 128x64 macros, 32 lines), crossbar sink
   * - ``chp_port_earb``
     - egress arbiter, weighted round robin over source ports, critical
       halves first with a bounded wait for second halves
   * - ``chp_port_tx``
     - link egress of the three channels, credit counters, parity
       regeneration

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``chp_req_arb``
     - one input queue of 4 offers per port, round robin, one request per
       cycle into the serializer
   * - ``chp_serializer``
     - table of active line addresses (``TABLE_DEPTH`` entries, 40-bit
       search), waiter lists, allocation, completion and wake
   * - ``chp_bcast``
     - FWD and FACK registers, one beside each partition
   * - ``chp_merge``
     - response consolidation, illegal-combination check, merged response,
       one completion per cycle
   * - ``chp_xbar_sched``
     - 8x8 crossbar scheduler, round robin per output, one line per grant
   * - ``chp_xbar``
     - an 8-to-1 beat multiplexer beside each destination port
   * - ``chp_ahb_slave``
     - AHB-Lite slave in the ``ahb_clk`` domain
   * - ``chp_csr``
     - register file in the core domain (weights, limit, error log,
       counters)
   * - wrappers
     - ``chp_reset_sync``, ``chp_sync2``, ``chp_clock_gate``,
       ``chp_sram_128x64``, ``chp_sram_64x64``

Data flow
~~~~~~~~~

A coherent request enters a port's request queue, takes a slot in the
port's pended-request store, and is offered to the top against one of four
offer credits. The arbiter takes one offer per cycle, round robin over the
ports, and the serializer searches the table and updates it in the same
cycle. On a miss it allocates an entry, whose index is the transaction
number, and the port frees the slot. On a hit the request is appended to
the entry's waiter list and its slot stays taken. A request that misses
while no entry is free waits in the serializer, and the arbiter is held.

An allocated request goes to the broadcast register and from there to one
FWD register beside each partition. The requester's port gets a FACK and
the seven others a FWD, all through each port's single in-order request
queue. Since an entry serves one line at a time, the FACK of an earlier
transaction to a line always leaves a socket's port before the FWD of a
later one.

Each snooped socket answers with one snoop response. Its port checks the
number against its scoreboard and passes it to the merge unit, which keeps
the responses of every entry and sends the merged response to the
requester's port when the seventh is in. That port sends the merged
response after the FACK and then reports the entry done. The entry
completes when the merge unit has all seven responses and the done report,
and only then is it freed or handed to its oldest waiter. So every port's
scoreboard entry of a number is idle before the number is used again,
which bounds the request queue and the response queue of every port by
``TABLE_DEPTH``.

Lines move on the data channels independently of the transactions. A
received line is written to the ingress buffer, one macro holding the
critical halves and the other the second halves. When it is whole, the
port requests the crossbar for its destination. The scheduler grants one
line per destination at a time, and the eight beats cross the
multiplexer beside the destination into its egress buffer. The egress
arbiter sends halves to the socket, critical halves first.

Waiter lists
~~~~~~~~~~~~

Each table entry holds the head and the tail of its waiter list, each a
port and a slot (9 bits). Next pointers live in the ports, in the 64-entry
flop array beside the store. Appending to a non-empty list writes the old
tail's next pointer in the old tail's port. Pend, link and wake commands to
one port travel one in-order path, and a port applies a link write before a
wake read of the same cycle.

When an entry with waiters completes, the serializer sends a wake to the
head's port. The port reads the request and its next pointer, frees the
slot and returns both, and the request is broadcast as the entry's new
owner with the same number and no new search. If the head was also the
tail the list is empty at once. Otherwise the head is pending until the
next pointer returns, and appends meanwhile touch only the tail. Requests
to the line keep hitting the entry while the wake is in flight and join
the tail. When an entry completes with an empty list in the cycle in which
a new request to its line is searched, the new request takes the entry
over directly.

The completion must see the list as that cycle's append leaves it. When an
entry completes with exactly one waiter in the cycle in which a new request
to its line is searched, the waiter is woken and the new request becomes
the whole list (head and tail), with no link sent. A serializer that decided
both from the registered entry would link the new request behind a waiter
that is woken as the last one, and the new request would never be woken.
The pipeline model found this case (see the protocol models).

Every port returns a wake exactly two cycles after it captures the wake
command, so the serializer takes the eight wake buses into one register.

Sizing
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Planned
   * - ``TABLE_DEPTH`` (active transactions per plane)
     - 32, accepted 24 to 48
   * - ``chp_port`` cells, each
     - about 22,000, of which about 5,500 flops
   * - ``chp_plane`` own cells
     - about 17,000, of which about 4,500 flops
   * - unique cells
     - about 39,000
   * - placed total
     - 8 x 22,000 + 17,000, about 193,000 cells
   * - macros
     - 8 x (four 128x64 and one 64x64), 40

``TABLE_DEPTH`` sizes the serializer table and every port's scoreboard, so
it is the one knob for size, and it also bounds the request rate. An entry
is busy from its search until its completion. That is 4 cycles to the FWD
on the socket's pins, d cycles of socket turnaround (FWD out to response
in), 6 cycles to the merged response, and about 2 cycles for the done
report to free the entry, so about 12 + d cycles in all. At one request
per cycle, 12 + d entries are busy on average, so the depth must be at
least 12 + d plus a few entries of margin. The throughput run's sockets
answer with d = 8, which sets the floor at 24. At d = 16 and depth 24 the
rate would be 28/24 = 1.17 cycles per request.

As built, the request path takes 8 cycles, one more than planned, and the
response path 6, so an entry stays busy for about 13 + d cycles. The
workload run measured a floor above 24 for d = 8: 1.068 cycles per request
at depth 24, 1.002 at 28 and 1.000 at 32 (run 010).

The depth is set once, in ``chp_pkg``, after the first synthesis, to the
value between the floor and 48 that brings the placed total nearest
193,000. The package holds 32 until then, and the chosen value will be
recorded here when it is set. Transaction numbers are 6 bits at every
depth, and a number at or above the depth is an idle number.

Latency
-------

The budget counts edges from the one at which a port samples the input
valid (edge 0) to the one at which the socket samples the output valid.

.. list-table:: Request to FWD
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded
   * - 0
     - link input register at port A
   * - 1
     - request queue and slot, offer output register
   * - 2
     - arbiter, serializer input register
   * - 3
     - table search and allocation
   * - 4
     - broadcast register
   * - 5
     - FWD input register at port B
   * - 6
     - request queue, transmit register, so the socket samples at edge 7

.. list-table:: Last snoop response to merged response
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded
   * - 0
     - link input register at port B
   * - 1
     - scoreboard check, response output register
   * - 2
     - merge update and last-response detect
   * - 3
     - merged response register
   * - 4
     - input register at port R
   * - 5
     - response queue, transmit register, so the socket samples at edge 6

Against the specification's 9 and 7 cycles, the plan leaves two spare
stages on the request path, where the broadcast crosses the L, and one on
the response path. They are spent only where a path needs them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Clock
     - Period
     - Domain
     - Mode
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - all of the partitions, the top's core logic
     - ``func``
   * - ``ahb_clk``
     - 4.0 ns (250 MHz)
     - AHB-Lite slave, asynchronous to ``core_clk``
     - ``func``
   * - both
     - 10.0 ns (100 MHz)
     - scan shift
     - ``shift``

Uncertainty is 30 ps for setup and 10 ps for hold in every mode, with 5%
derates early and late on cells and nets, and 10% on the register-file
macros, which have a typical view only. In ``func`` both ``scan_en`` and
``test_mode`` are 0, and in ``shift`` both are 1. The partition has
``core_clk`` only.

The AHB-Lite slave and the register file meet through a four-phase request
and acknowledge handshake over ``chp_sync2`` synchronizers. Address, write
data and read data are held stable while the request is high, and these
buses are bounded by ``set_max_delay`` of one core period. A synchronized
core-in-reset level makes the bus side end an access with ERROR. The core
side answers a request that is already high when it leaves reset with an
error acknowledge, after holding its read data and error flag for three AHB
periods. The handshake's address, data and error-flag registers have no
reset.

``core_rst_n`` and ``ahb_rst_n`` are asserted asynchronously at their
synchronizers in the top and released synchronously. Each synchronizer
output passes two common flops without reset before it fans out, so every
flop of the domain enters and leaves reset on the same edge. All other
flops have a synchronous reset, since the ASAP7 scan flops have no
asynchronous one, except two flops of the bus side. The ready flop behind
``ahb_hreadyout`` and the handshake request take the AHB synchronizer's
second stage as an asynchronous set and clear, so that ``ahb_hreadyout``
is 1 and the request is down from the moment ``ahb_rst_n`` falls. Like
the synchronizer's own flops, they are on no scan chain. The top sends each partition a registered reset through
the same number of stages as its own logic sees, so the top and all eight
partitions share the reset edges.

Clock gates (``chp_clock_gate`` on the ASAP7 ICG cell) enable the flop
arrays of the table, the scoreboards, the next-pointer arrays and the
queues. Each gate's enable includes the reset, so a synchronous reset
reaches every gated flop, and ``test_mode`` holds the gates open.

Each register file's read and write clocks have a gate of their own in
the SRAM wrapper, enabled by the port's read or write enable. The macro
acts on an edge only with that enable high, so the gated clock changes no
read or write, and since the macro holds no reset state these enables do
not include the reset. ``test_mode`` holds these gates open as well. The
enables must meet the gate's setup at its clock pin, which the clock tree
reaches ahead of the macro. The tree builder balances each macro clock
pin behind its gate, and the clock-tree stage stops if a read or write
clock pin lies more than the 30 ps skew limit from the registers' mean
at SS, so the read and write clocks of one macro are at most 60 ps apart.
The macro has no timing arc between its two clocks.

Test
----

Full scan uses the ASAP7 scan flops, whose QN output inverts each chain
segment. Flops are swapped after the floorplan and chains are stitched by
location after a first global placement. Each partition has 4 chains with
a lockup latch at each scan output, which gives half a cycle of hold
margin on the hop to the next flop. The top has 10 chains, which never mix
``core_clk`` and ``ahb_clk`` flops. The nine ``core_clk`` chains (0 to 8)
must lie within 2% of their mean length, and chain 9 is kept apart.
Spare flops, whose instance names begin with ``spare_``, lie on no chain.

.. list-table:: Top-level scan chains
   :header-rows: 1
   :widths: 14 56 30

   * - Chain
     - Route
     - Length (flops, traced)
   * - k = 0 to 4
     - east along the south row through chain (k - p - 1) mod 5 of each
       port p other than port k, then a tail of the top's flops at the
       last partition's scan output
     - the mean of chains 0 to 8
   * - k = 5 to 7
     - chain k - 5 of ports 5, 6 and 7 in turn, with chain 3 of port k
       straight after chain k - 5 of the same port, then a tail of the
       top's flops at port 7's scan output
     - the mean of chains 0 to 8
   * - 8
     - the top's other ``core_clk`` flops, ordered by location
     - the mean of chains 0 to 8
   * - 9
     - the ``ahb_clk`` flops, ordered by location
     - 89

Every partition chain lies on exactly one top chain, and every top chain
starts and ends at the notch's south edge. The RTL wires the partitions'
chains to the scan ports. Placement then cuts each of chains 0 to 7 after
its last partition and inserts a tail of the top's ``core_clk`` flops
nearest that partition's scan output, each followed by the nearest one
left, and a lockup latch of the top before ``scan_out``. Chains 8 and 9
also end on a lockup latch of the top.

Placement sizes the tails so that chains 0 to 8 come out of one length,
and chain 8 takes the flops left over. It reads the partition's chain
lengths from the report of the partition's placement, whose content is
part of the top's placement key. With the chains of release 1.2 (1,654,
1,654, 1,654 and 1,655 flops in each partition, 8,046 ``core_clk`` flops
in the top), chains 0 to 7 each pass 6,617 partition flops and take a
tail of about 159 top flops, and each of the nine holds about 6,776 of
the 60,982 ``core_clk`` flops. Such a chain shifts in about 68 us at 100 MHz, where the longest
chain of release 1.2 took 82.75 us.

A hop between neighbours in a row crosses one 4 um channel, from the
scan output near the east end of one partition's crossbar edge to the
scan input near the west end of the next, about 20 um. A south chain that
leaves out a port runs past that port's crossbar edge, about 125 um, and
a north chain that passes two chains of one port runs back along its
crossbar edge, about 80 um. The traced lengths are entered in the table
from the scan shift check on the final netlists of release 1.3.

Floorplan
---------

The die is an L, its bounding box minus a northeast notch that the chip's
service controller fills. The notch carries a placement blockage and
routing blockages on every layer, and no power strap enters it.

Partition size
~~~~~~~~~~~~~~

The first estimate counts about 3,500 um2 of cells (22,000 cells at an
average 0.16 um2) and 1,358 um2 of macros. A 128x64 register file is
8.36 x 33.6 um (280.9 um2) and the 64x64 is 8.36 x 28.0 um (234.1 um2),
so 4 x 280.9 + 234.1 = 1,358 um2. At 54% utilization, counted with the
macros:

   (3,500 + 1,358) / 0.54 = 8,996 um2, so a square of about 95 x 95 um.

A pair of 128x64 macros stands 67.2 um tall, so the store (28 um) does not
fit in the same column (95.2 um without halos). The partition size is set
from the first synthesis.

The first synthesis (run 001) gave 18,631 cells and 3,382 um2, and the scan
swap adds 542 um2, so the outline that holds the scan netlist and its taps
at 54% is 98.82 x 98.82 um. With that partition and the planned 30 um band
the die's bounding box was 514.4 x 232.2 um (119,445 um2), with channels of
4.0 um and strips of 2.16 um. The first global routes of the top overflowed
in the band, whose horizontal tracks carry the buses that run along it, so
the band was widened to 60.2 um (runs P08 and following). The die's
bounding box is then 514.4 x 262.2 um, and the L itself 114,282 um2.

The 54% is measured at placement, after the scan swap and placement's
own repair and before the clock tree: cells, taps and macros over the
die, as ``make chp_port-check-floorplan`` counts them, within 4 points.
That is the stage that the outline was sized at, and the cells that come
later have limits of their own (the clock tree, and hold buffers under
10% of cell area). The final layout is held to the same 54 +- 4 points, so
that the outline stays frozen (9,766 um2). Run P14 has 52.8% at placement
and 56.7% final.

Placement of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Ports
     - Row
     - Orientation
     - Position (origin at the die's southwest corner, estimate)
   * - 0 to 4
     - south edge, west to east
     - R0, link edge down
     - x = 2 + 99 k um, y = 2.7 um
   * - 5 to 7
     - north edge of the west leg, west to east
     - MX, link edge up
     - x = 2 + 99 (k - 5) um, y = 127.7 um

Between each partition's link edge and the die edge a strip of 8 rows
(2.16 um) holds the top's port buffers, since every top port needs one.
Each die pin stands straight out from its partition pin, and its buffer
stands under the die pin, so a link net crosses the strip without running
along it. The partition spreads its link pins evenly over their two
ranges (receive pins west of the clock pin, transmit pins east of it),
clear of its M5 straps, about 0.22 um apart. Placed by wire length alone,
the pins had stood in clusters, and the buffers, spread over the strips by
the placer, a median 14.9 um from their pins; the link nets then took up
to 79% of the strips' horizontal tracks, and detailed routing ended clean
or not by chance. With pins and buffers aligned the strips' busiest
window of 10.8 um uses 14% of the free M2 track length and 3% of M4's
(``scripts/strip_usage.py``, run P14).
Channels between neighbours are 4 um and plain (no cells), against the
specification's 12 um. The band between the rows is 30 um and runs the
whole width, under the notch too.

   width  = 5 x 95 + 4 x 4 + 2 x 2 = 495 um

   height = 2 x 2.7 + 2 x 95 + 30 = 225.4 um

The notch spans x from 299 um (port 7's east edge plus a channel) to the
east edge and y from 127.7 um (the band's north side) to the north edge,
about 196 x 98 um.

The band's width comes from wiring, not from cells. The top's own cells
take about 2,700 um2, less than a fifth of the band. Near port 3 about
1,140 signals cross the band lengthwise: the crossbar source buses (about
650 bits), the request, wake, response, done and status buses of ports 3
and 4 (about 340), and the shared command, broadcast, merged-response and
setting buses (about 150). At 70% use they need about 1,600 horizontal
tracks. M4 and M6 in 30 um give about 1,100 (625 + 468), and the rest run
on M6 over the partitions.

The serializer, arbiter, merge unit and register file sit near the mean of
the eight taps, about 2.1 partition pitches (210 um) from the west edge.
The FWD registers and the crossbar multiplexers sit in the band next to
each partition's crossbar edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Side
   * - ``lnk0_*`` to ``lnk4_*``
     - south edge, within each partition's span
   * - ``lnk5_*`` to ``lnk7_*``
     - north edge of the west leg, within each partition's span
   * - ``core_clk``
     - the notch's south edge, at its west end
   * - ``core_rst_n``, ``ahb_*``, ``irq``, ``scan_*``, ``test_mode``
     - the notch's south edge

Inside a partition the link pins are on the outward edge, receive pins
toward the ingress column and transmit pins toward the egress column. The
top-facing pins are on the crossbar edge, with ``core_clk`` at its middle,
``scan_in`` at its east end and ``scan_out`` at its west end. Edge pins
are on M5, every third track (0.144 um), so the roughly 500 top-facing
pins take about 72 um of the 95 um edge and the roughly 365 link pins
about 53 um.

Macros in the partition
~~~~~~~~~~~~~~~~~~~~~~~

The ``fakeregfile`` pins are all on the macro's west edge, on M4. The
macros stand with their pin edges toward the logic between them, with a
halo of 1 um.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Macros
     - Orientation
     - Place (partition frame, link edge at y = 0)
   * - ingress pair
     - MY, pins east
     - west column, against the west edge from y = 1 um, critical halves
       below
   * - egress pair
     - R0, pins west
     - east column, against the east edge from y = 1 um, critical halves
       below
   * - store (64x64)
     - R0, pins west
     - against the crossbar edge, east of the middle, in the logic area

The store is placed at the crossbar edge because the wake path runs from
the top through its read and back.

Routing layers
~~~~~~~~~~~~~~

Partitions use M1 to M5. The top uses M1 to M7, with M6 and M7 over the
partitions, and power uses M8 and M9.

Clock tree
----------

The H-tree is a script (``flow/chp_plane/clock.tcl``). It places LVT
INVx11 stages at computed points and routes on M6 and M7 with double
spacing, from the ``core_clk`` pin to one tap per partition (its
``core_clk`` pin at the middle of its crossbar edge) and one tap for the
top logic. The input of INVx11 matches the partition's clock pin (5.9
against 6.2 fF), so every last hop carries the same load. A single trunk
runs from the pin on the notch's edge to the centre of the taps, at
(218.6, 123.6) um, and the tree branches only there.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Taps
     - Distance from the branch point
     - Arithmetic (partition pitch 99 um, half band 15 um)
   * - ports 0, 4 and 5
     - 213 um
     - 2 x 99 + 15
   * - ports 1, 3 and 6
     - 114 um
     - 99 + 15
   * - ports 2 and 7
     - 15 um
     - 15
   * - top logic
     - about 38 um
     - from 247.5 to 210 um

The imbalance runs east to west within each row as much as between the
rows, so every branch is matched to the longest (266 um as placed) in
wire length and in stages: four hops of 66.5 um each, with detours on
the short branches that zigzag across the band. The arrivals then agree
at SS and at FF alike. With fewer than four hops a short branch has no
way to take up the longest branch's length inside the band.

Routing leaves the branches unequal all the same. In the band the rails'
via stacks put an M6 pad under every strap on every rail, so under the
doubled spacing about one M6 track a row is free for a hop, and the
buses take the same tracks. A hop that finds its track taken jogs, and
which hops do depends on the routing of everything else. The ECO
therefore trims the routed tree: chosen stages of the early branches take
the RVT twin of INVx11, which has the same footprint and pins, so no wire
moves. ``make chp_plane-trim`` chooses them on sign-off's parasitics of
the final layout and writes ``flow/chp_plane/htree_trim.tcl`` (run P16).
The list holds for the layout it was chosen on, and is chosen again
whenever the band is rerouted.

Each partition builds its own tree from its pin: one BUFx6f, then a
BUFx16f root over BUFx6f to BUFx16f levels. The top's tree starts at its
tap and is built of LVT buffers, BUFx12 to BUFx24, so that it spans the
514 um band in less than the partition's latency. The tree builder's
levels for the band vary with the placement, so the clock stage builds
the top's tree under eight clustering settings and keeps the one whose
registers come earliest at FF. LVT and RVT trees do not scale alike
between the corners, and hold binds at FF, so the top's registers are
matched to the partitions' there, a little ahead of them. The BUFx6f in
the partition puts its registers 9.8 ps later at FF for that. Behind the
top's tap, delay buffers close a gap of more than 20 ps at FF, and one
BUFx6f at a time keeps the top's registers within 35 ps of the
partitions' at SS by the clock stage's estimate, so that the flat skew
stays under 100 ps. On the plane of release 1.2 the top's registers
stand 4.6 ps before the partitions' at FF and 31.3 ps before at SS, behind
one BUFx6f (run P21); the setup margin of the paths from the partitions into the
top covers the lead at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Plan
   * - tap spread
     - 20 ps
     - matched branches, trimmed once routed
   * - insertion, root to flop
     - 600 ps
     - 230 ps H-tree, 270 ps below the tap, 5% derate, 75 ps margin
       (``doc/budgets.rst``)
   * - flat skew
     - 100 ps
     -

The arrivals at the nine taps, measured on the routed plane with both
levels' extracted parasitics joined at the partition pins (``make
check-clock-tree``): a partition's at the first cell behind its clock
pin, the top's at the first cell behind the H-tree's last stage. Run P16
is release 1.1 after the trim, run P21 the plane of release 1.2:

.. list-table:: Tap arrivals from the ``core_clk`` pin
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tap
     - P16, SS (ps)
     - P16, FF (ps)
     - P21, SS (ps)
     - P21, FF (ps)
   * - ``u_port0``
     - 243.9
     - 195.0
     - 224.8
     - 178.2
   * - ``u_port1``
     - 243.3
     - 199.2
     - 227.6
     - 181.8
   * - ``u_port2``
     - 242.5
     - 196.1
     - 224.9
     - 179.9
   * - ``u_port3``
     - 242.2
     - 195.5
     - 226.7
     - 182.1
   * - ``u_port4``
     - 244.5
     - 196.2
     - 227.0
     - 179.5
   * - ``u_port5``
     - 243.9
     - 195.5
     - 229.0
     - 176.1
   * - ``u_port6``
     - 243.0
     - 199.6
     - 225.9
     - 181.2
   * - ``u_port7``
     - 243.4
     - 196.9
     - 224.6
     - 179.4
   * - the top's own tree
     - 240.4
     - 195.2
     - 221.3
     - 176.3
   * - spread
     - 4.1
     - 4.6
     - 7.7
     - 6.0

Root to flop, the latest register sits 537.2 ps behind the pin at SS and
363.5 ps at FF (524.6 and 365.0 ps at release 1.1), and the registers of
both levels spread by 71.3 and 30.7 ps.

Port budgets count from the mean clock arrival at the port registers, so
the tap spread, not the insertion, decides how far the link registers of
the eight partitions lie from that mean.

Power
-----

The grid is analysed at 0.7 V, TT. The 3% static drop (21 mV) is shared
as 1.0% (7 mV) for the partition, from its M5 strap pins, and 2.0%
(14 mV) for the top, from the bumps on M9 to the partitions' pins and the
band's rails. Macro power is taken as 1.2 mW per 128x64 and 0.8 mW per
64x64:

   8 x (4 x 1.2 + 0.8) = 8 x 5.6 = 44.8 mW

The register files' Liberty adds 1.345 pJ to every edge of each clock
pin. With both pins on the free-running clock that is 4.58 mW per macro
at 850 MHz, 22.9 mW per partition on top of its 5.6 mW, and it was
counted in the drop of every release. Gated, the pins toggle only in the
cycles that read or write.

Each partition has M1 and M2 rails and M5 straps that cross the macros'
M4 supply stripes. The top has M9 straps over the whole L except the
notch, 1.6 um wide on a 5.4 um pitch for each net, which drop one-cut via
stacks onto the band's rails. Over each partition, M8 straps 0.6 um wide
come in groups of three pairs, 1.0 um apart, one group every 10.8 um and
centred on the partition, each group built by one strap definition so
that none of its straps is left out; they join the partition's M5 straps through
stacks of V5, V6 and V7 eight cuts tall, whose M6 pads stay within the
640 nm that M6 allows, and M9 above them. The V6 cuts of the stacks stand
78 nm apart, against the 45 nm spacing rule. The logic's power comes from
the workload run's activity. The bump plan is to come.

Sign-off
--------

Each level has a sign-off configuration, ``chp_port`` and ``chp_plane``,
with the modes ``func`` and ``shift`` at the slow and fast corners. The
partition is signed off first and enters the top as a macro with its LEF,
GDS and Liberty views. The testbench prints the figures of the interface
document, and the limits hold ``line_cycles`` at 8.0, ``request_cycles``
at 1.0 and the two latencies at 9 and 7 cycles.

Flat timing across both levels, tap spread, insertion, flat skew,
utilization, channel widths, the SLVT share (35% at most) and the
hold-buffer share (under 10% of cell area) are measured by the project's
own scripts, which the verification plan lists. Figures that rest on the
register files' typical-only model are estimates.
