Run 013: line rate with a maximum matching
==========================================

Run 011 left ``line_cycles`` at 8.163, with eight destination frames of the measurement window left unfilled although
a full matching existed in each. This run tried schedulers that follow longer chains of reassignment, and then asked in
simulation how far a maximum matching in every frame gets on the workload run.

The workload run keeps every socket's data link busy. Each port sends 800 beats in the 800 cycles and keeps about 50
lines queued at its socket, so the plane receives exactly one line per port and frame, which is all it can deliver. A
lost destination frame is never made up, and ``line_cycles`` reaches 8.0 only when no destination frame of the window
is lost.

Schedulers
----------

The two wavefront schedulers below are synthesizable. Each cycle a wavefront grants a maximal set of free pairs,
taking the wrapped diagonals in turn from the frame's rotation, so its first diagonal is the fixed pairing of run 011.
A free destination that no free source can take pulls the source of a destination one step nearer to the free sources,
and a free source takes the destination left behind in the same cycle. The nearness is a closure over the matching,
registered one cycle, and every move is checked against the present matching.

The rows marked behavioural replace the matching at the frame's end with a maximum matching of that cycle's eligible
pairs, found in the simulator by repeated searches for augmenting paths from the matching named. The scheduler could
not find it within the frame's last cycle, so these rows show what a better search would give. Destinations are
searched from the frame's rotation upward, or downward where the row says so.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 12 12

   * - Scheduler
     - ``line_cycles``
     - Unfilled frames
     - Of those, no full matching
     - Eligible pairs
   * - fixed pairing, rounds and swaps (kept, run 011)
     - 8.163
     - 8
     - 0
     - 25.8
   * - wavefront and chain moves, chains of up to three
     - 8.163
     - 5
     - 0
     - 16.8
   * - wavefront and chain moves, chains of up to seven
     - 8.163
     - 7
     - 2
     - 16.4
   * - kept scheduler, completed to a maximum matching (behavioural)
     - 8.081
     - 1
     - 1
     - 14.4
   * - the same, destinations searched downward (behavioural)
     - 8.081
     - 3
     - 3
     - 15.1
   * - the same, over the requests one cycle later (behavioural)
     - 8.163
     - 5
     - not counted
     -
   * - wavefront and chain moves, completed to a maximum matching (behavioural)
     - 8.081
     - 3
     - 3
     - 16.2
   * - a maximum matching alone (behavioural)
     - 8.081
     - 1
     - 1
     - 16.1
   * - fixed pairing, completed to a maximum matching (behavioural)
     - 8.081
     - 3
     - 3
     - 16.3
   * - the same, destinations searched downward (behavioural)
     - 8.000
     - 0
     - 0
     - 14.4
   * - the same, free sources also searched downward (behavioural)
     - 8.000
     - 1
     - 1
     - 14.0
   * - the same as the row before last, over the requests one cycle later (behavioural)
     - 8.081
     - 2
     - not counted
     -

Frames are counted over the 101 frames granted between cycles 1323 and 2123 of the scheduler, which cover the window up
to the latency to the sockets. A frame has no full matching when the eligible pairs of its last cycle admit none.
Eligible pairs is the mean count in the second cycle of the frame over the same span. Rows over the later requests
match on pairs that the count does not see, so their frames are not judged.

Findings
--------

Once every frame gets a maximum matching, the frames that remain unfilled are the ones in which no full matching
exists. In the frame granted at cycle 1915 of the wavefront run completed to a maximum matching, no source held a
complete line for destination 4. In the frame granted at cycle 2075 of the kept scheduler completed to a maximum
matching, source 0 held the only complete lines for destinations 4 and 6. Its eligible pairs in the last cycle were
these, destination 0 first::

   source 0  00101010
   source 1  10000100
   source 2  11000001
   source 3  01000100
   source 4  10110001
   source 5  00100001
   source 6  00100100
   source 7  01010100

Such a frame is lost by any scheduler that grants complete lines only, one per source and frame.

Which frames lack a full matching depends on every earlier grant, because each grant changes which lines wait where.
The behavioural variants differ only in how ties between maximum matchings are broken, and they give 8.000, 8.081 or
8.163. The tie rule of the two at 8.000 falls back to 8.081 when it reads the requests one cycle later. A scheduler
that reaches 8.000 on this run therefore does so by the order in which it breaks ties, not by filling more frames than
the others can. Note also that the variants that lose fewer frames before the window keep fewer lines waiting in the
ingress buffers (14 to 17 eligible pairs against 26), since lines only pile up there when a frame is lost.

Timing
------

The scheduler was synthesized alone at the slow corner with 1176 ps, 30 ps of uncertainty, 5% derates, and its inputs
and outputs given 300 ps outside it.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Scheduler
     - WNS ps
     - Worst endpoint
   * - fixed pairing, rounds and swaps (kept)
     - -6.4
     - ``swap_partner``
   * - wavefront and chain moves, chains of up to three
     - -377.0
     - ``sel_source``
   * - wavefront and chain moves, chains of up to seven
     - -411.9
     - ``sel_source``

The chain moves choose the free destination, then the source that moves, then the free source that takes the
destination left behind, all in one cycle after the matching. They were not pipelined further, since they did not
improve the figure.

In the plane's own synthesis the worst endpoints are in the scheduler, at ``line_count`` (-161 ps) and ``swap_found``
(-124 ps), from the synthesis of the kept scheduler. The line count sums the grants of the frame's last cycle after the
whole matching step. Counting the registered line starts one cycle later would take it off that path. This was not
tried on its own.

Outcome
-------

No scheduler was kept, and the RTL is as in run 011. A maximum matching in every frame fills every frame that can be
filled, but on this run it leaves ``line_cycles`` at 8.081 or 8.163 with seven of the nine tie rules tried. The figure
of 8.0 asks for no lost frame in a window in which the plane is offered exactly its capacity. Meeting it with margin
would need slack that the scheduler cannot make, such as a crossbar that delivers faster than the links receive, or
grants to lines before they are complete. Both change the ports' interface, and neither was tried.

Only the workload run was simulated with each variant. The other testbench runs, the unit tests of the crossbar and
the sign-off's bench and mutants were not run, since no variant was kept.
