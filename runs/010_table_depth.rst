Run 010: table depth from the first synthesis
=============================================

``TABLE_DEPTH`` sizes the serializer table and every partition's scoreboard, so it is the knob that moves the
plane's size. The architecture sets it once, after the first synthesis, to the value between the floor of 24 and
48 that brings the placed total nearest 193,000 cells. The RTL of commit 0a6093b was synthesized at four depths,
each from a copy of the sources with only ``chp_pkg::TABLE_DEPTH`` changed, with the project's synthesis script,
RVT cells at the slow corner (the top also LVT), 1.176 ns, and the partition as a hardened cell at the top.

The placed estimate scales the partition by the growth that run 003 saw from synthesis to detailed placement
(19,982 placed against 18,631 synthesized, a factor of 1.0725, taps and endcaps excluded). The top is counted as
synthesized, because its placement with real partition views has not been run yet.

====== ================ ============= ============= ========== ====================
Depth  Partition cells  Partition     Top cells     Top flops  Placed total (est.)
                        flops
====== ================ ============= ============= ========== ====================
24     16,685           6,027         28,450        7,256      171,600
32     17,896           6,653         32,535        7,984      186,100
40     19,441           7,363         36,359        8,712      203,200
48     20,489           8,003         40,320        9,440      216,100
====== ================ ============= ============= ========== ====================

Each step of eight entries adds about 1,500 cells per partition and 4,000 at the top, so about 16,000 in all.
Depth 32 lands 6,900 cells under 193,000 and depth 40 lands 10,200 over, so the depth stays at 32. The clock
tree, hold repair and the top's port buffers will add cells to every level, which moves the total toward 193,000,
not away from it.

The throughput run sets a floor above the plan's 24. An entry stays busy longer than the plan's 12 + d cycles,
because the request path takes 8 cycles and the response path 7 (plan 7 and 6) and completion adds the requester's
done. The workload run (snoop turnaround d = 8) was repeated on copies of the RTL at lower depths:

====== ================== ================
Depth  ``request_cycles`` Peak occupancy
====== ================== ================
24     1.068              24 (full)
28     1.002              27
32     1.000              29
====== ================== ================

Depths 24 and 28 miss the specification's limit of 1.0, so 32 is both the smallest depth that meets it and the
one nearest the planned total. The first placement of the top (run P06) grew it from 33,082 synthesized cells to
57,454, mostly port buffers in the strips and repeaters on the wires that cross the band. That puts the placed
total near 217,000 at depth 32, over the plan, and no depth that meets the request rate comes nearer.

Not run: placement at depths other than 32, and the top with real partition views.
