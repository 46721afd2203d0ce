Protocol models
===============

The coherence protocol and the serializer pipeline are model-checked with two small Murphi models, checked by
rumur. The message model (``model/chp_messages.m``) covers the protocol as the sockets and the hub exchange it. The
pipeline model (``model/chp_pipeline.m``) covers the serializer, its waiter lists and the port command path cycle by
cycle. Both run at the smallest size at which requests collide. Every protocol rule that the models rely on is a
constant, so that a run with the rule removed shows the failure that the rule prevents.

``make model`` builds and runs every entry of ``tests/cases/model_runs.txt`` in ``$(BUILD)/model`` and ends with a
line of passed and failed runs. A run passes when the model gives exactly the expected result: no error with every
rule in, and the named error with a rule removed. The target needs rumur (Debian package ``rumur``) and a C
compiler. It installs nothing and fails when rumur is missing. It is not part of CI. The generated C is compiled
with ``-O2 -mcx16``, and the checker runs with 2 threads (``MODEL_THREADS``). Runs that must find an error use one
thread, so that the search is breadth first and the trace is the shortest one.

Message model
-------------

Contents
~~~~~~~~

Three sockets share one line. Sockets 0 and 1 issue requests, and socket 2 is the home, which serves memory and
answers every FWD. Every socket holds a MOESI state and a data value (two values are enough to tell a stale copy
from the latest one). The hub is modelled as the serializer of the plan: a per-socket ingress slot, one table entry
per line whose number is the transaction number, a FIFO of waiters, the FWD and FACK broadcast, the merge of the
snoop responses with its illegal-combination check, and completion, which frees the entry or broadcasts the oldest
waiter.

The channels are as follows.

================================  =====================================================================
Channel                           Model
================================  =====================================================================
Hub to socket, request            one in-order queue per socket, FWD and FACK
Hub to socket, response           one in-order queue per socket, merged responses
Socket to hub, snoop response     one in-order queue per socket, taken by the hub in any order across sockets
Data                              a pool of whole lines, delivered in any order
================================  =====================================================================

A socket issues RDS from I, RDO from I, S or O, and WB from M or O, with at most one request per line. It can store
in E or M and can drop S or E silently. The home sends a memory line for every RDS and RDO. An M or O holder sends
a copyback, an E holder sends nothing because memory is current. A core reset clears the hub, its queues and every
line in flight, and the sockets then abandon their outstanding requests, snoops and lines.

A message that the receiving state does not expect is an error: a FACK, merged response or read line without an
outstanding request, a second FACK, copyback or home line, a writeback line to a socket other than the home, and a
snoop response to a FWD that was never sent.

Decisions
~~~~~~~~~

The plan leaves these points to the sockets. The model fixes them, and the socket models of the testbench must do
the same.

* A socket that has received the FACK of its own RDS or RDO holds every later FWD to that line until its own
  transaction has finished locally (FACK, merged response and every line named by the data mask). This is needed
  because an entry completes without waiting for the data, so the next transaction's FWD can reach the requester
  before its line does.
* The requester takes the copyback of a non-home sender when there is one, otherwise its own copy when it still
  holds the line in S or O (an upgrade), otherwise the home's memory line. The data mask and the home port
  (``addr[2:0]``) are enough to tell the sources apart.
* An RDS whose merged response is I fills in E, any other RDS fills in S, and an RDO fills in M.
* A writer keeps answering snoops from its cache until its WB's FACK arrives. At the FACK it sends the line and
  goes to I. The line carries cancel = 1 when an earlier RDO took the ownership away.
* The home writes memory when a writeback line arrives (unless it is cancelled) and answers the WB's FWD only after
  that line is in.
* The transaction number is the entry of the line, so a number is reused by the very next transaction to the line.
  This is the worst case for a stale snoop response.

Properties
~~~~~~~~~~

=============  =================================================================================================
Property       Check
=============  =================================================================================================
Ownership      At most one socket in E, O or M, and no M or E beside an S (invariants). The merge also stops on
               an illegal combination of snoop responses.
Data           Every socket not in I holds the latest stored value (invariant). A read fills in the latest value
               (assertion). Memory holds the latest value whenever no socket owns the line and no copyback or
               uncancelled writeback line is in flight (invariant).
Order          At each socket, the FACK of a transaction arrives before the FWD of any later transaction to the
               line. The hub tags each FWD with the last request of the destination socket that it has broadcast,
               and the socket stops when such a FWD arrives before that request's FACK.
Deadlock       No reachable state without an enabled rule, and from every reachable state a state without an
               outstanding request is reachable (rumur liveness).
Reset          A snoop response sent before a core reset is never taken for a transaction after it. Each message
               carries the reset count for this check only.
=============  =================================================================================================

After a core reset the data checks are switched off. A reset during a transaction can lose the line (a snooped owner
may already have sent its copyback to a requester that then abandons), and the hub cannot prevent that. Ownership,
order, reset and deadlock are still checked.

Left out
~~~~~~~~

* A second line. With two lines the state space grows roughly by its own square, past the run-time limit. The
  forwarded-acknowledgement rule is a rule per line and the order across lines is free, so one line carries every
  property. Two lines were not run.
* Requests from the home socket. The home caches nothing in the model.
* Credits, beats, halves, parity and tags. A line is one message, and every queue is deep enough for the traffic.
* Undefined opcodes and their error responses.
* Illegal snoop responses from a faulty socket. The model only shows that correct sockets never produce one.

Pipeline model
--------------

Contents
~~~~~~~~

The pipeline model steps the serializer once per clock cycle. Each cycle chooses, for every port, whether it offers
a new request and to which line, and which busy entry (if any) completes, since the merge unit completes at most one
entry per cycle. Every register is then updated from the values of the previous cycle.

===============================  ========================================================================
Structure                        Model
===============================  ========================================================================
Pended-request store             2 slots per port, each free, offered or pended, with its line
Next-pointer array               a valid bit and a port and slot pointer per store slot
Top input queue                  one request per port
Ingress arbiter                  round robin, one request per cycle, held while the search stage stalls
Search stage                     one request, searched against the table in the cycle it allocates
Active line table                2 entries: idle, busy or waking, line, head, tail, list-valid, head-pending
Command path                     one register per port, carrying pend, link and wake of one cycle
Wake return                      one register per port, with the woken request and its next pointer
===============================  ========================================================================

Within a cycle a port applies the disposition (pend or free), then the link write, then the wake read. A wake
return takes the broadcast register, so in that cycle the search stage stalls and the arbiter is held. A miss with
no idle entry also stalls the search stage and holds the arbiter. A request to a line whose entry completes in the
same cycle with an empty list takes over the entry. These are the only stalls and bypasses in the model.

Decisions
~~~~~~~~~

* When an entry completes in the same cycle as an append to it, the completion sees the list as updated by the
  append. Its head-equals-tail test therefore uses the new tail. If the append made the list longer than one, the
  head is marked pending and the link write, which reaches the old tail's port in the same cycle, is applied before
  the wake read there. The plan as written does not state this, and without it the appended request is lost (see
  Findings).
* The next-pointer valid bit of a slot is cleared when the slot is pended, so a wake of the last waiter returns
  ``wake_next_valid`` = 0 and never a pointer left from the slot's previous use.
* A new request takes the lowest slot that was free at the start of the cycle. A slot freed in a cycle is offered
  again at the earliest in the next one.

Properties
~~~~~~~~~~

=================  ============================================================================================
Property           Check
=================  ============================================================================================
No loss or copy    Every searched request is broadcast exactly once (the admission record below), and from
                   every reachable state a state with every slot free and every entry idle is reachable.
FIFO order         Per line, requests are broadcast in the order in which they were searched. A record of the
                   searched requests per line is kept for the check only.
Pointers           A wake return for an entry whose head is pending must carry a valid next pointer. A link or a
                   wake must hit a pended slot, and a disposition an offered slot.
Table              At most one entry per line. Every waiter has an entry for its line. An entry with an empty
                   list has no waiters beside the one being woken.
Deadlock           No reachable state without an enabled rule, and the liveness property above.
=================  ============================================================================================

Left out
~~~~~~~~

* A third port. With 3 ports the search visits about 4.0 million states in 320 s and the liveness pass does not
  finish within the limit, so the model runs with 2 ports. Two ports with two slots each still give lists of up to
  four waiters that alternate between ports.
* Real latencies. The command path and the wake return are one register each. Longer paths add cycles between the
  same events, and the same-cycle collisions found here exist at any latency.
* The top input queue depth of 4 (one entry in the model) and the request credits.
* The broadcast itself, snoop responses and the merge. Completion is a free choice of the cycle.

Size and run time
-----------------

========  =========  ===========  ============  ==========================================
Model     State      States       Search time   Size
========  =========  ===========  ============  ==========================================
messages  744 bits   1,432,193    44 s          3 sockets, 1 line, 2 values, 1 core reset
pipeline  208 bits   53,450       5 s           2 ports, 2 slots per port, 2 entries, 2 lines
========  =========  ===========  ============  ==========================================

The search times are with 2 threads. The whole of ``make model`` takes about three minutes, most of it compiling
the generated C of the twelve runs.

Findings
--------

With every rule in, both models pass. With a rule removed, each gives the counterexample below. Steps are rule
firings in the message model and clock cycles in the pipeline model.

==================================  ======================================  ======================================  =====
Run                                 Rule removed                            Found                                   Steps
==================================  ======================================  ======================================  =====
messages/no_fack_order              FACK in the in-order request queue      FWD of a later transaction before FACK  9
messages/wb_data_before_fack        writeback data only after FACK          stale memory, no owner                  26
messages/no_wb_cancel               cancel on a writer that lost the line   stale memory, no owner                  32
messages/home_answers_early         home answers WB after the whole line    read returns a stale value              26
messages/no_abandon                 abandon on ready low                    deadlock                                3
messages/no_abandon_stale           abandon on ready low                    stale response taken after reset        7
pipeline/no_takeover                same-cycle takeover                     nothing (passes)                        --
pipeline/wake_before_link           link write before wake read             next pointer read before written        7
pipeline/wake_from_registered_list  append seen by the completion           appended waiter lost                    5
pipeline/neither_bypass             takeover and append seen by completion  waiter left without an entry            4
==================================  ======================================  ======================================  =====

Both review cases behind the socket rules of the interface are found. The writeback overtaken by another socket's RDO
(``no_wb_cancel``) needs both the cancel bit and the rule that writeback data follow the FACK
(``wb_data_before_fack``). The stale response after a core reset (``no_abandon_stale``) appears as soon as the
hub reuses a transaction number, and without the abandon rule a request issued before the reset also waits forever
(``no_abandon``). The forwarded-acknowledgement rule is the one stated in "Coherency Hub Design for Multi-Node
Victoria Falls Server Systems", section 3.

The pipeline model found one fault in the plan. When an entry completes with exactly one waiter in the same cycle
as a new request to its line is searched, a serializer that takes both decisions from the registered entry appends
the new request behind the waiter and, in the same cycle, wakes the waiter as the last one and empties the list.
The new request stays pended with no list pointing at it. The fix is the first decision of the pipeline model. With
it, the same-cycle takeover is no longer needed for correctness (``no_takeover`` passes) and only saves the wake
round trip. Without either the takeover or the fix, a request is lost in 4 cycles.

Testbench cases
---------------

Each counterexample is a directed case of the testbench. The same stimulus must pass with every rule in.

====  =======================================  ==========================================================================
Case  Run                                      Stimulus and check
====  =======================================  ==========================================================================
M1    messages/no_fack_order                   Two RDS to one line in consecutive cycles. At the first requester, its
                                               FACK leaves before the second one's FWD, also with its request credits
                                               held back.
M2    messages/no_wb_cancel                    Writer issues WB, an earlier RDO takes the line, a second writeback by
                                               the new owner is admitted first. The first writer's line carries
                                               cancel = 1 and memory keeps the new value.
M3    messages/wb_data_before_fack             As M2. The socket models send writeback data only after the FACK.
M4    messages/home_answers_early              WB followed by a pended RDS, with the writeback line held in the hub.
                                               The home answers the WB only after the line, and the RDS reads the
                                               written value.
M5    messages/no_abandon_stale                Core reset with a snoop response pending in a socket, then a new
                                               transaction with the same number. The old response is never sent.
M6    messages/no_abandon                      Core reset with two requests not yet admitted. Requests issued after
                                               ready rises complete.
P1    pipeline/wake_before_link                Three requests to one line (ports 0, 1, 0). The first entry completes
                                               in the cycle the third is searched. Link and wake reach port 1 in one
                                               cycle, the wake returns the third as next, order is first, second,
                                               third.
P2    pipeline/wake_from_registered_list       Same stimulus as P1. The third request is woken and broadcast.
P3    pipeline/neither_bypass                  A second request to a line searched in the cycle the first one's entry
                                               completes with an empty list. It takes over the entry with no wake.
====  =======================================  ==========================================================================
