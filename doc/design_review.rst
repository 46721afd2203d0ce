Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it, and again after the fixes of the first
review had changed it. Every row below is a fault shown with a concrete
case, or a finding that needs no change. Runs are those of the
verification plan, named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Socket 1 writes back a line homed at socket 3 with tag 5 while it
       sends copyback data to socket 3 for socket 3's own request with
       tag 5. Both lines reach port 3 with the same source and tag.
     - serious
     - A kind bit in ``ctl`` (read return or writeback). Received lines
       are eight contiguous beats.
     - ``writeback``, with the checker keyed on kind, source and tag
   * - R2
     - An entry is busy for about 12 + d cycles. At depth 24 and a
       snoop turnaround of d = 16, one request takes 28/24 = 1.17
       cycles, over the limit of 1.0.
     - serious
     - The throughput run uses d = 8, and the depth has a floor of 24
       (12 + d plus margin). Sizing chooses only between 24 and 48.
     - ``workload`` (``request_cycles``, occupancy), ``slow_socket``
       with d = 24
   * - R3
     - With scoreboard entry 5 waiting, ``core_rst_n`` is held low for
       10 idle cycles. The closed clock gate hides the synchronous reset,
       and a late response to number 5 is later taken for a new
       transaction. Gated arrays also stay unknown at power-up.
     - serious
     - Every clock gate's enable includes the reset.
     - ``core_reset``, four-state power-up simulation
   * - R4
     - An AHB read raises the handshake request, then ``core_rst_n``
       pulses for 0.5 ns. The core leaves reset unseen by the bus side,
       ignores the request, and ``ahb_hreadyout`` stays low for good.
     - serious
     - A synchronized core-in-reset level ends an access with ERROR.
       Leaving reset, the core answers a request that is already high
       with an error acknowledge and no register effect.
     - ``ahb``, pulses at each handshake phase, read and write
   * - R5
     - The link layer keeps its credits through a core reset, and the
       port grants its full capacity again, so a socket holding 5 unused
       credits has 21 for 16 places. The partitions also entered reset
       two cycles after the top and took transfers meanwhile.
     - serious
     - ``lnk<k>_ready``, low in reset. The link layer clears its counts
       while it is low, and the port returns its capacity when it rises.
       The top and all partitions share the reset edge.
     - ``core_reset``, resets with 0 and 5 credits outstanding each way
   * - R6
     - A socket stops returning response credits with 20 merged
       responses queued, then sends 13 undefined opcodes whose credits
       come back at once. 33 responses meet a queue of 32.
     - serious
     - The credit of an undefined opcode returns only after its error
       response has left. The queue holds ``TABLE_DEPTH`` merged
       responses plus one per request credit.
     - ``errors``, and the depth runs at 24, 32 and 48
   * - R7
     - With only the north branch padded, the distances from the root to
       the taps of one row still differ by 198 um. At about 45 ps per
       100 um, ports 2 and 3 arrive about 90 ps before port 0, against a
       limit of 20 ps.
     - serious
     - One trunk to the centre of the taps, branching only there, every
       branch matched to the longest in wire and buffer stages.
     - tap-spread script on the H-tree report, at SS and FF
   * - R8
     - A 600 ps insertion seems to leave link outputs 51 ps short of
       their 420 ps budget counted from the ideal clock.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       port registers, so insertion does not enter them.
     - flat timing at SS and FF, with the link registers' arrivals
   * - R9
     - A column of two 128x64 macros and the store is 95.2 um tall
       without halos, more than the 95 um partition.
     - minor
     - The store stands at the crossbar edge in the logic area, pins
       toward the logic.
     - floorplan check in CI
   * - R10
     - The latency table counted one spare stage on the request path,
       where a FWD is on the pins 7 cycles after the request, against 9.
     - minor
     - Two spare stages on the request path, one on the response path.
     - ``latency``
   * - R11
     - A response numbered 40 at depth 32 indexes past the scoreboard.
       RTL reads X, while synthesis can map it to live entry 8.
     - minor
     - A number at or above ``TABLE_DEPTH`` is an idle response, logged
       and dropped.
     - ``moesi`` (numbers 23, 24, 31, 32, 47, 48, 63) on RTL and
       netlist, and the depth runs
   * - R12
     - Two data senders for one request were proposed as illegal.
     - none
     - No change. The home's memory data and an owner's copyback can both
       reach the requester, as in the coherent read flows of "Coherency
       Hub Design for Multi-Node Victoria Falls Server Systems", section
       3. The merged response names the senders.
     - ``moesi``, owner and home both sending

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - A WB completes before its data has reached the home socket, so a
       read of the line that follows it gets stale memory data.
     - serious
     - The home answers the FWD of a WB only after it has received the
       whole line.
     - ``writeback``
   * - S2
     - A WB is overtaken by another socket's RDO to the line. Its data,
       sent later, overwrites the newer data at the home.
     - serious
     - Writeback data is sent only after the WB's FACK. A writer that
       lost ownership before that FACK sets the cancel bit (``ctl`` is
       16 bits), and the home discards the line.
     - ``writeback``, message model
   * - S3
     - After a core reset, a socket answers a FWD from before the reset,
       and the response is taken for a new transaction with the same
       number.
     - serious
     - Any low on ready makes the socket abandon every outstanding
       request, snoop and partly sent line.
     - ``core_reset``
   * - S4
     - Reset assertion reaches synchronous-reset flops unsynchronized, so
       flops enter reset in different cycles and a live register can be
       corrupted.
     - serious
     - Each synchronizer output passes two common flops without reset
       before it fans out.
     - ``ahb``, clock-domain crossing check
   * - S5
     - A core reset during an AHB read clears the read data after the
       acknowledge, and the read ends OKAY with cleared data.
     - serious
     - The handshake's address, data and error-flag registers have no
       reset. After a reset the core holds read data and flag for three
       AHB periods before it answers a request still high.
     - ``ahb``

Protocol models
---------------

The pipeline model of the serializer, run at the smallest size at which
requests collide, found one fault of the plan with every stated rule in.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - An entry completes with exactly one waiter B in the cycle in which
       a new request C to its line is searched. Decided from the
       registered entry, C is linked behind B while B is woken as the
       last waiter, so the list empties and C is never woken.
     - serious
     - The completion sees the list as the same cycle's append leaves
       it. B is woken and C becomes the whole list, with no link sent.
     - ``conflict``, pipeline model

Register-file clock gates
-------------------------

The change that gates each register file's read and write clocks was
reviewed by one reader who saw only the plan and the changed RTL. The
review found the function unchanged, since the macro acts on an edge
only with the port's enable high, and raised the points below. Figures are from the
partition's sign-off of run P19.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The plan's power section budgets 1.2 and 0.8 mW per register
       file, while the change cites 4.6 mW per macro for its clock pins.
     - should fix
     - The power section now gives the Liberty's clock-pin energy apart
       from the locked figure. Sign-off's drop has always counted both.
     - P18, P19 (``power``, ``ir``)
   * - G2
     - The read and write enables must now meet the gate's setup, at a
       clock that arrives ahead of the macro's pin.
     - should fix
     - The clocks section states it. Sign-off times every gate's enable
       as an endpoint. Worst setup in the partition is +83.6 ps at SS.
     - P19 (``slack``)
   * - G3
     - The macro's clock now arrives behind a gate, which can cost hold
       at the macro's inputs and setup on its read data.
     - should fix
     - The tree builder balances the pins behind their gates. They lie
       between -2.3 and +12.8 ps of the registers' mean at SS. Worst
       hold is +6.2 ps at FF, with 2,598 hold cells (2,567 at 1.1).
     - P19 (``slack``, clock-tree log)
   * - G4
     - A macro's read and write clocks were one net and are now two, so
       they can be skewed.
     - note
     - The macro has no arc between its clocks, and the testbench's
       same-address reads see X. The widest pair is 13.1 ps apart at SS
       (``u_ibuf.u_second``).
     - P19 (clock-tree log), ``gatesim``
   * - G5
     - The plan says every gate's enable includes the reset.
     - should fix
     - The clocks section now says that these enables have no reset,
       since the macro holds no reset state, and that ``test_mode`` holds
       them open.
     - none needed
   * - G6
     - Figures of the clock tree, the timing views and the plan taken
       before the change must be measured again.
     - should fix
     - The partition's views, the plane and every own check were run
       again on the gated netlist.
     - P19, P20, 020
   * - G7
     - An ICGx1 now drives a macro clock pin.
     - note
     - Sign-off's clock slew and pulse-width checks pass at every
       corner. Worst clock slew is 32.3 ps at TT against 60 ps.
     - P19 (``clocks``, ``electrical``)
   * - G8
     - The gates' enables cannot be tested while ``test_mode`` holds them
       open.
     - note
     - This is so for every clock gate of the design, and no fault run
       is listed.
     - none
