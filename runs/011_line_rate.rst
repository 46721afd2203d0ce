Run 011: line rate of the crossbar
==================================

The workload run moves lines between every pair of ports at once: each read has its home and an owner send a line
to the requester, at offsets that rotate over the seven other ports. The specification asks for a 64-byte line per
port every eight cycles on all ports at once, and the testbench prints ``line_cycles`` for the worst port over 800
cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Scheduler
     - ``line_cycles``
     - Finding
   * - round robin per output, grants whenever a pair is free
     - 9.169
     - sources and destinations free up at different cycles, so lines wait
   * - frames of eight cycles, one matching round a cycle
     - 8.696
     - about one pair in twenty left unmatched
   * - the same with one reassignment (swap) per search
     - 8.247
     - 785 of 800 frames matched
   * - a fixed pairing per frame over the seven other ports first
     - 8.081
     - the hotspot unit test starved a source's lines to itself (rejected)
   * - a fixed pairing over all eight offsets first, then rounds and swaps
     - 8.163
     - kept
   * - a second fixed pairing before the rounds
     - 8.247
     - worse, withdrawn

The scheduler now grants every line of a frame together at the frame's end. The first step of the frame pairs each
source with the destination at an offset that turns by one each frame, over all eight offsets. With lines waiting on
every pair this fills every frame. Rounds of request and accept, and a search for one reassignment, fill what the
fixed step left.

A probe in a copy of the scheduler counted the frames of the measurement window: 888 of 896 destination frames
were granted, and every one of the eight misses had lines waiting for that destination. In each the requesting
sources were matched elsewhere, and a full matching would have needed a chain of two or more reassignments, for
example (frame at cycle 1315) source 3 to port 4, source 0 to port 5 and source 2 to port 3. The swap search
reassigns one source only.

The miss stays listed at 8.163. Closing it needs a matching that follows augmenting paths of any length within the
frame's eight cycles. A version that took one matching step per cycle without pipelining reached 8.08 but missed the
clock by 730 ps at synthesis, so it was not kept.

All twelve testbench runs and the 19 unit tests of the crossbar, registers and plane pass with the kept scheduler
(``tests/unit/top/run.sh``), including the hotspot case, in which every source gets an equal share of one
destination.
