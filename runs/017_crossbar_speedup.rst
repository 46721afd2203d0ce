Run 017: crossbar speedup
=========================

The change was taken back. It does not reach 8.0, so the RTL stays as frozen (run 015), and the line rate
stays in ``signoff/pending`` at 8.163 with this run's 8.040 as the best figure tried. The commits named below
are on the branch ``speedup`` of this repository (plan c034870, RTL 1072a18, reference model 4f466f4).

Runs 011 and 013 showed that no scheduler reaches 8.0 cycles per line on the workload run, since the plane is
offered exactly its capacity and a destination frame left empty was never made up. Commit 1072a18 gives the
crossbar a speedup of two, as the plan's crossbar section describes: each buffer reads or writes one beat of each
half in a cycle, a line crosses in four cycles as four beat pairs, and the scheduler grants in frames of four
cycles. This run measures the line rate, runs the testbench and unit tests, and takes both levels through the
flow far enough to judge the cost.

Line rate
---------

The workload run gives ``line_cycles`` 8.040 against 8.163 before. A busy link sends 800 beats in the window; port
2 sent 796::

   FIGURE line_cycles 8.040
   port 2: 796 beats in, 800 beats out, 53 lines queued at the socket

The workload run was repeated with ``+seed=1`` to ``+seed=12`` on the present RTL (commit 81be4d9) and on the
speedup, in the simulator.

============================== ========== ========== ========== ==============================================
RTL                            Seed 1     Mean       Range      Seeds at 8.0
============================== ========== ========== ========== ==============================================
present, commit 81be4d9        8.163      8.192      8.081 to   none
                                                     8.333
speedup, commit 1072a18        8.040      8.057      8.000 to   one (seed 5)
                                                     8.122
============================== ========== ========== ========== ==============================================

The probes of the egress buffers and the scheduler found why the figure stays above 8.0. The window's one idle,
at port 2 from cycle 1973, and the idles looked at in the variants below, came where no line for the destination
had reached the plane early enough. No source held a line for port 2 from cycle 1941 to 1955, while its egress
buffer sent its last three second halves. The three lines that then came in within three cycles were granted at
cycles 1961, 1965 and 1973, one a frame, and a line takes 16 cycles from the grant register to the transmit
register, so the first of them reached the link four cycles after it idled. The crossbar can move a line that
waits, but with the sockets sending at the links' rate it drains the ingress buffers at twice that rate, so few
lines wait. The egress buffers held about 24 lines together, three a destination, from cycle 1100 to the end of
the window, against the 256 they can hold. The plane gains a line of backlog only when some link idles, because
the sockets' links are always busy, so the backlog grows only through the very losses that the window counts.

A copy of the testbench with 1,200 or 2,400 cycles of line traffic before the window, in place of 400, shows
how slowly that backlog grows. At seeds 1 to 6 it gave 8.040 to 8.163 and 8.000 to 8.081 with the speedup,
against 8.081 to 8.247 and 8.081 to 8.247 for the present RTL. Over 3,400 cycles of line traffic the egress
buffers went from 27 to 39 lines in all, while some link idled for a half about every 300 to 500 cycles, so an
800-cycle window nearly always holds one such idle.

Three variants were tried in the simulator and dropped:

* the egress buffer lists a line when its first pair is written, three cycles earlier (mean 8.081 over the twelve
  seeds, 8.040 to 8.163)
* the ingress buffer also requests the crossbar at a line's first beat, seven cycles earlier (mean 8.088, 8.040 to
  8.163)
* sources accept first the offer of a destination that holds at least a given number of its 32 egress credits,
  which changed no figure of seed 1 at any number from 20 to 32

Testbench and unit tests
------------------------

``signoff run --only lock,design,bench`` passes on both levels, the plane's 16 items and the partition's 15, with
these figures from the workload and latency runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Present (run 015)
     - Speedup
   * - ``line_cycles``
     - 8.163
     - 8.040
   * - ``request_cycles``
     - 1.000
     - 1.000
   * - ``snoop_latency_cycles``
     - 8
     - 8
   * - ``response_latency_cycles``
     - 6
     - 6

The latency from the scheduler's grant register to the transmit register is 16 cycles before and after, measured
at port 3 in the latency run. The core reset run asserts one reset with two lines on the crossbar, a line leaving
port 0's ingress buffer and port 0's egress engine active. Parity flags are covered by the errors run, credits with
a full egress buffer by the full run, the cancel bit by the writeback run, and two data senders to one requester by
the MOESI run. The reference model now counts a second half's passes from the end of its critical half, since the
second half is in the egress buffer before its critical half leaves. A copy of the egress arbiter with its
starvation rule removed fails the workload, errors and both random runs on that check, and the present RTL passes
it.

The unit tests pass: 17 cases of the crossbar, the register path and the plane (``tests/unit/top/run.sh``), and
the partition's six runs at depth 32 with its scoreboard run at 24 and 48 (``tests/unit/port/run.sh``). The
crossbar moves a line every four cycles to each destination when every pair has lines (pattern ``all``), and a
line every eight cycles for a single pair, whose request bit is stale for a whole frame.

Coverage and mutants
--------------------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` passes on both levels.

================ ================ ================ ====================== ======================
Level            Lines            Branches         Mutants, all           Mutants, control
================ ================ ================ ====================== ======================
``chp_port``     100%             99.6%            28 of 30 (28 before)   17 of 20 (17 before)
``chp_plane``    99.3% (99.4%)    99.0% (99.0%)    26 of 30 (27 before)   19 of 20 (19 before)
================ ================ ================ ====================== ======================

The partition's five survivors are those of the verification plan, one at a new line number
(``chp_port_ebuf.sv:142``). Of the plane's five, three are the plan's, and two are new draws that no test can
see, as the verification plan now explains: the reset term of an ingress slot's metadata clock gate
(``chp_port_ibuf.sv:124``) and the reset of an egress slot's second-half parity flags (``chp_port_ebuf.sv:171``)::

   survivor 32 (all): rtl/chp_port_ibuf.sv:124: u_port5.u_earb.reset stuck at 0 in '(line_start & (alloc_slot == LINE_W'(i))) | reset', in the logic of u_port5.u_ibuf.g_line[28].u_meta_gate.enable
   survivor 92 (control): rtl/chp_port_ebuf.sv:171: u_port4.reset_n stuck at 0 as the condition of 'if (reset) begin', in the logic of u_port4.u_ebuf.g_line[15].second_flags

Cost at placement and global route
----------------------------------

Both levels were taken through the flow at this commit and, for the present design, from an export of commit
81be4d9, in the same build with the same settings: the partition through detailed placement with its views made
there (``chp_port_VIEW_STAGE=place_dp``), and the plane through global route on those views, four threads. The
partition views at placement carry no clock tree, which puts about 2.4 ns of slew on each partition's clock pin
and makes the top's setup and hold figures at global route pessimistic for both designs alike.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Present
     - Speedup
     - Change
   * - partition, synthesis cells (registers)
     - 17,896 (6,617)
     - 17,521 (6,712)
     - -375 (+95)
   * - partition, detailed placement cells
     - 19,859
     - 19,596
     - -263
   * - partition utilization, detailed placement
     - 52.9%
     - 52.9%
     -
   * - partition setup WNS at SS, detailed placement
     - +127.7 ps
     - +130.2 ps
     -
   * - top, synthesis cells (registers)
     - 34,081 (8,141)
     - 37,039 (9,171)
     - +2,958 (+1,030)
   * - top, detailed placement cells (area)
     - 54,461 (7,551 um2)
     - 63,912 (9,035 um2)
     - +9,451 (+20% area)
   * - top, global route cells (area)
     - 67,343 (8,841 um2)
     - 81,325 (10,325 um2)
     - +13,982
   * - top, hold buffers at global route
     - 12,292
     - 14,687
     - +2,395
   * - top, setup WNS (TNS) at SS, global route
     - -28.0 ps (-789)
     - -116.8 ps (-10,184)
     - -88.8 ps
   * - global route overflow after repair
     - 0
     - 0
     -
   * - routing usage M2, M4, M6
     - 21.5, 31.0, 12.3%
     - 30.4, 40.9, 14.8%
     -
   * - die above 100% of what detailed routing fills
     - 3.9%
     - 5.5%
     -

The present design's worst setup paths at global route are link ports of port 0 in the strip, which the clock
pin's slew puts there. With the speedup the worst are requests, credits and crossbar valids from ports 3 and 4
into the central logic, 90 to 117 ps short, whose routes detour through a fuller band and carry hold buffers::

   -116.8 u_port4 u_req_arb.g_port[4].g_entry[0].entry_r[11]$_SDFF_PP0_
   -114.0 u_port3 u_xbar_sched.credit_pulse[3]$_SDFF_PP0_
   -109.1 u_port4 u_xbar.source_valid[4]$_SDFF_PP0_

The band's horizontal demand was counted from the global route's guides, as the nets that cross a vertical line
within the band on M2, M4 and M6. The band offers 1,673, 1,254 and 941 tracks on these layers.

=================================== ================ ================ ================ ================
Cut                                 Present          Speedup          M4 use           M6 use
                                    M2 / M4 / M6     M2 / M4 / M6     (speedup)        (speedup)
=================================== ================ ================ ================ ================
x = 155 um, over port 1             592 / 729 / 481  894 / 971 / 618  77%              66%
x = 257 um, over port 2             692 / 889 / 545  823 / 942 / 562  75%              60%
x = 360 um, over port 3             243 / 304 / 209  579 / 728 / 476  58%              51%
x = 411.5 um, channel of ports 3-4  189 / 251 / 151  226 / 298 / 185  24%              20%
=================================== ================ ================ ================ ================

The plan estimated 1,660 signals near port 3 at 70% use. The route carries 1,783 there and 2,483 over port 1,
where the central logic's own buses join the crossbar's. The outline is the frozen one (die bounding box
134,876 um2, partition 9,765 um2), and both levels fit it at global route without overflow.

Not run
-------

The partition's globally placed netlist is equivalent to the RTL (``make chp_port-equivalence``, as CI runs it).
The same target for the plane stops before any comparison, since the equivalence checker does not find the
partition's timing view by the relative path that it is given, and the plane's equivalence was not checked.
Clock tree, detailed routing and sign-off of either level with the speedup and the partition's own global route
were not run, since ``line_cycles`` stays above 8.0.

Review of the changed plan
--------------------------

The changed plan (commit c034870) was reviewed by a reviewer who had no part in it and read only the
requirements, the plan and the interface document. It found eight faults. They were entered with their fixes on
the branch, and none of them bears on the design as frozen:

============================================================================= ========== ====================================
Failing case                                                                  Severity   Fix on the branch
============================================================================= ========== ====================================
the scheduler's rounds, as written, could grant a source or a destination     high       eligibility stated for every step,
twice in a frame, and offer a destination without a credit                               with an assertion
the band's worst cut is beside the central logic (about 2,006 signals over    medium     recounted from the global route
port 1), not near port 3, so the stated shortfall of tracks was a third of               (2,483 nets over port 1, M4 77%)
the real one
the size figures did not add up, and the cell count lies above the            medium     sizes brought to the synthesized
specification's 193,000                                                                  and placed figures
the latency text kept a spare stage on the response path, which as built      medium     both tables at 8 and 7 cycles
has none                                                                                 as built
the partition's utilization moves further from 54%                            medium     stated with its figure
the partition's crossbar interface did not state its grant rules              low        rules and their assertion stated
``CNT_LINES`` must add up to eight grants on one edge                         low        stated in the register table
several second halves wait together, and no test covered the ``LIMIT`` rule   low        a testbench case with a backlog
============================================================================= ========== ====================================
