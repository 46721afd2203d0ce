Verification plan
=================

The plane is verified at its ports. A self-checking testbench drives all
eight link ports and the AHB-Lite port of ``chp_plane`` and compares what
comes out with a reference model written from the interface document. The
testbench is written from that document by someone other than the RTL's
author. It runs in the simulator and in Verilator, which the sign-off
command uses, so it uses no DPI, writes no files and overrides no
parameter. The status column says what exists and what it gave on the
RTL of the commit that holds this document.

Testbench
---------

The testbench ``chp_tb`` (``tb/chp_tb.sv``) holds one socket model per
link port and one AHB-Lite master. A socket model obeys the link layer's
obligations of the integration notes. It clears its credits while ready
is 0, abandons everything outstanding on any low on ready, sends a line
only with 8 data credits, sends writeback data only after the WB's FACK,
and answers each FWD after a turnaround of d cycles (8 unless a run says
otherwise). The home socket of a line is the port given by address bits
[2:0]. The home answers the FWD of a WB only after it has received the
whole line, and a writer that lost ownership before its FACK sends the
line with cancel set. Each socket keeps a MOESI state per line, so its
snoop responses and data are those of a real cache unless a run injects
illegal ones.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line and
has a watchdog. The twelve runs together must stay under 40 seconds,
because the sign-off command repeats them on netlists and mutants.

Reference model and checkers
----------------------------

The reference model (``tb/chp_ref_pkg.sv``) follows the interface
document. It keeps the serialization order of every line, the expected
FWD and FACK at each port, the seven expected responses of each
transaction, the merged response, the registers and the error log. Where
the document leaves an order free, the model accepts any order that keeps
the fixed rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checker
     - Fails when
   * - serialization
     - two transactions of one line are active at once, or a waiter is
       broadcast out of admission order
   * - forwarded acknowledgement
     - at one socket the FACK or FWD of a later transaction of a line
       leaves before that of an earlier one
   * - responses
     - a merged response differs from the model, leaves before its FACK
       or leaves twice, or a transaction never completes
   * - numbers
     - a number is reused before its transaction completed, or a woken
       waiter gets a number other than its predecessor's
   * - data
     - a line is lost, changed, duplicated or delivered to the wrong port,
       with lines keyed on kind, source and tag
   * - halves
     - a second half leaves before its critical half, per-source order is
       broken, or a second half is passed by more than ``LIMIT`` critical
       halves
   * - parity
     - a good beat leaves with bad parity, or a bad one leaves without
       all eight parity bits inverted
   * - credits
     - the plane sends without a credit, returns more credits than its
       capacity, or drives a valid or a credit while ready is 0
   * - registers
     - a read differs from the model, an access does not end within the
       interface document's bound, or an ERROR is missing or unexpected

Runs
----

The runs are listed in the plane's design file in this order, and each is
named by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Run
     - Checks
     - Status
   * - ``+test=workload``
     - Sustained traffic on all ports, requests to distinct lines and
       lines between every pair of ports. Prints ``FIGURE line_cycles``,
       ``FIGURE request_cycles`` and ``FIGURE peak_occupancy``, and gives
       the activity for power.
     - passes; ``line_cycles`` 8.163 misses the limit of 8.0 (run 011)
   * - ``+test=latency``
     - One request or response at a time. Prints ``FIGURE
       snoop_latency_cycles`` and ``FIGURE response_latency_cycles`` (R10).
     - passes; 8 and 6 cycles
   * - ``+test=conflict``
     - Waiters from several ports and their wake order, back-to-back
       requests to one line, takeover, a link write and a wake read to one
       slot, the forwarded-acknowledgement rule, and the counterexamples
       of the protocol models.
     - passes
   * - ``+test=moesi``
     - Every merge of legal states, the illegal combinations and codes 5
       to 7, responses numbered 23, 24, 31, 32, 47, 48 and 63 (R11), and
       an owner and the home both sending data (R12).
     - passes
   * - ``+test=errors``
     - Parity errors, undefined opcodes, several errors in one cycle, W1C
       while errors keep arriving, the response-queue case of R6, and snoop
       responses sampled one edge before their FWD reaches the socket and
       on that edge, which must be idle.
     - passes
   * - ``+test=full``
     - Table full, store full, credit starvation on each channel in each
       direction, and response credits withheld at each socket in turn
       until a table's worth of merged responses waits in its port.
     - passes
   * - ``+test=writeback``
     - R1 with exactly its two lines, writeback data after the FACK, the
       home's answer after the whole line (S1), a WB overtaken by an
       RDO with cancel set (S2), and five sources queuing lines for a socket
       that returns data credits slowly, at ``LIMIT`` 1 and 2.
     - passes
   * - ``+test=core_reset``
     - Core resets in mid-traffic with an open scoreboard entry and a
       late response to its number (R3, S3), with 0 and 5 credits
       outstanding each way (R5), abandon on ready low, ERROR on AHB
       accesses during the reset, and a link transfer and an AHB access in
       the first cycle after the reset.
     - passes
   * - ``+test=ahb``
     - The register map, an AHB reset alone in mid-traffic with an access
       in the first cycle after it, short core reset pulses at each phase
       of the handshake for a read and a write (R4, S4), a read caught
       by a core reset (S5), ``ahb_hreadyout`` high through AHB resets and
       the four edges after them with IDLE, BUSY and read transfers, and
       writes, a W1C and a ``CLEAR`` cut short by an AHB reset.
     - passes
   * - ``+test=slow_socket``
     - The workload's requests with d = 24, showing the rate falling past
       the depth's floor (R2). Prints ``FIGURE slow_request_cycles``.
     - passes; 1.237 cycles per request
   * - ``+test=random +seed=1``
     - Mixed traffic of every kind with random delays and credits.
     - passes
   * - ``+test=random +seed=2``
     - The same with another seed.
     - passes

Depth runs
----------

R6 and R11 must hold at depths 24, 32 and 48. The sign-off testbench can't
override parameters, so a project script (``scripts/depth_runs.sh``)
copies the RTL to the build folder, sets ``TABLE_DEPTH`` in the copy of
``chp_pkg``, and runs ``+test=errors`` and ``+test=moesi`` at each depth in
the simulator. It fails when any run fails or when a depth can't be built,
and ``make depth-runs-cases`` shows it failing on a run that does not
exist. Status: all six runs pass (``make depth-runs``).

Own scripts
-----------

These scripts cover what the sign-off command does not measure. Each fails
when its input is missing.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Script
     - Checks
     - Status
   * - scan shift simulation
     - shifts a pattern through each of the 10 top chains on the routed
       netlist, in ``shift`` mode, and compares it at ``scan_out``
     - partition's four chains shift on the final netlist; the top's chains shift on its clock-tree netlist (run C01)
   * - four-state simulation
     - power-up in the simulator from unknown state, and fails when a
       control output, a table or scoreboard state bit, or a credit count
       is unknown after reset (R3)
     - passes, no unknown control output in 300 cycles (run C01)
   * - flat timing
     - setup and hold across both levels at SS and FF, from each level's
       routed netlist and parasitics, with the link registers' clock
       arrivals (R8)
     - runs on the final partition and the top's clock-tree stage; top hold not yet repaired (run C01)
   * - tap spread
     - the nine tap arrivals of the H-tree at SS and FF, spread within
       20 ps (R7), and the insertion within 600 ps
     - 18.5 ps at SS and 10.5 ps at FF at the top's clock-tree stage (run C01)
   * - flat skew
     - skew over all flops of both levels, within 100 ps
     - 110 ps at SS, over the limit, at the top's clock-tree stage (run C01)
   * - utilization and channels
     - partition utilization of 54% and channels of at most 12 um, from
       the placed layouts
     - channels 4 um; final partition utilization 58.0%, over the tolerance (run C01)
   * - SLVT share
     - SLVT cells at most 35% of cells, at each level and flat
     - 0% (run C01)
   * - hold-buffer share
     - hold buffers under 10% of cell area
     - partition 6.9%; top 10.6% at its clock-tree stage (run C01)

A short script in CI holds the placed design and the flow's settings to
the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers). It covers R9. Status: runs in CI
with its five bad cases. The project's own checks are described in the
checks document.

Sign-off
--------

The sign-off command (``signoff``) covers the rest, with one configuration
per level. It runs the testbench on the RTL and on the netlists from random
starts, so R11 is checked on the netlist too. It also checks coverage and
mutants, equivalence, clock-domain crossings (S4), setup and hold in every
mode at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing and antennas, the power grid and static IR drop, and DRC
and LVS. CI runs ``signoff run --only lock,design,bench,coverage,mutants``
on both levels on every landing. Line and branch coverage must each reach
90%. At the RTL freeze the plane's runs covered 99.4% of lines and 99.0% of
branches, and the partition's 100% and 99.6% (CI, commit c520276).

Mutation check
--------------

The sign-off command draws 30 mutants from all modules and 20 more from
control logic at each level, and runs the twelve runs on each. The
partition has no testbench of its own, so its mutants are applied to every
copy of ``chp_port`` in the plane and must be caught at the plane's ports
and registers. The draw follows the RTL's text, so it stays the same while
the RTL does. The scores below are from ``signoff run CONFIG --only
lock,design,bench,mutants``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Before the full run's response-queue phase
     - Now
   * - ``chp_port``
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20
   * - ``chp_plane``
     - 27 of 30 and 17 of 20
     - 27 of 30 and 19 of 20

Two survivors of the plane were answered with a new test. The full run
now withholds response credits at each socket in turn until the hub has
spent the credits it held and 32 merged responses wait in that socket's
port. Each port takes two such turns, so its merged-response queue fills
and wraps at least once.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Test that kills it
   * - ``chp_port_sb.sv:306``, the clock gate of merged-response queue
       entry 7 at port 4 never opens for a write
     - ``+test=full``. The queue head reads the unwritten entry, which
       still holds its reset value, and the responses at port 4 stop.
   * - ``chp_port_sb.sv:66``, bit 1 of the merged-response write pointer's
       increment stuck at 0 at port 2
     - ``+test=full``. The third queued response at port 2 reads a stale
       entry, and the responses checker fails on a merged response for a
       transaction whose snoop responses are not in.

Each was also applied by hand to a copy of the RTL, with the testbench
built from that copy, and fails the full run as stated, while the full run
passes on the RTL.

A run of the check on an older testbench also left the following
survivors, which the present runs catch.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Mutant
     - Run that catches it
   * - ``chp_clock_gate.sv:8``, the next-pointer clock gate of store slot
       55 at port 7 always open
     - ``+test=full``
   * - ``chp_port_ebuf.sv:180``, the shift into parity flag 0 of egress
       line 8 at port 5 stuck at 1
     - ``+test=writeback``
   * - ``chp_ahb_slave.sv:98``, the acknowledge condition inverted where it
       sets ``hresp``
     - ``+test=latency``
   * - ``chp_port_sb.sv:434``, a snoop response at port 5 marks its entry
       answered whether it is valid or not
     - ``+test=full``
   * - ``chp_port_ebuf.sv:152``, the metadata clock gate of egress line 7 at
       port 6 never opens for a write
     - ``+test=writeback``
   * - ``chp_port_pend.sv:161``, the next-pointer clock gate of store slot 9
       at port 6 always open
     - ``+test=full``

The remaining survivors change nothing that can be seen at the plane's
ports or registers. Each was judged by reading the RTL against the
interface document, by reasoning and with no formal proof. As a check of
that reasoning, one build of the plane carried all of them at once, in
every port and, where a mutant names one slot, in every slot, with the
parity flags of the egress buffer starting at all ones. It passed all
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test can see it
   * - ``chp_port_rx.sv:109``, the reset of ``request_released`` lost
       (partition)
     - Without its reset the flop follows the credit release during reset
       too. The release can be 1 only in the first reset cycle, because
       the withheld-credit count that it needs is cleared on that cycle's
       edge. The top's synchronizer holds every partition's reset for at
       least two cycles, so the flop is 0 again when reset ends, and the
       credit counters are reset in both cycles.
   * - ``chp_port_pend.sv:156``, a pend no longer writes the slot's next
       pointer, at slots 24 and 59 (partition)
     - The slot keeps the next pointer of its previous use. The top reads a
       returned next pointer only for a head that still had waiters behind
       it when it was woken. Such a head's successor was appended after the
       head's own pend, and that append wrote the pointer afresh. The
       pointer returned for a head woken alone is ignored.
   * - ``chp_port_ebuf.sv:152``, the metadata gate of egress slot 15 opens
       whenever slot 15 is the next free slot (partition)
     - The allocation pointer names slot 15 only while slot 15 is free, so
       the extra writes land in a slot that holds no line. The line that
       next takes the slot writes its metadata on its first beat.
   * - ``chp_port_earb.sv:117``, the round-robin pointer over second halves
       moves in cycles without a start instead of at a start (partition)
     - Only the order of second halves from different sources changes, and
       the interface document leaves that choice free. The ``LIMIT`` bound
       still holds, because a second half that has reached it goes before
       every critical half whatever the pointer says.
   * - ``chp_serializer.sv:301``, the append condition inverted where it
       clears ``pending`` of entry 14 (plane)
     - An entry is pending only while its woken head's next pointer is on
       its way, and then it has waiters and cannot complete. The clear
       acts only where the list is empty or the entry completes with one
       waiter, and ``pending`` is already 0 there with or without an
       append.
   * - ``chp_port_reqq.sv:143``, the reset of the offer queue's slot numbers
       lost at port 5 (plane)
     - An entry is read only while the queue count is above 0, and the
       pointers and count are reset, so every entry is written before it is
       read.
   * - ``chp_port_pend.sv:235``, the idle value of the returned next pointer
       reads slot 2 at port 0 (plane)
     - Only ``wake_next_slot`` changes, and only while ``wake_valid`` or
       ``wake_next_valid`` is 0. The top uses the slot only as the new head
       of a list that still has waiters, which needs both at 1.
   * - ``chp_port_ebuf.sv:180``, the reset of the parity flags of an egress
       slot lost (line 20 at port 7, and line 10 at port 3 in the older
       run, plane)
     - The eight flags of a slot are shifted in, one for each beat of the
       line. The earliest read of a line's first flag is in the cycle after
       its eighth beat was written, since the critical half's ready flag,
       the egress pick and the read engine are registered stages. Every
       flag read therefore belongs to the line in the slot.
