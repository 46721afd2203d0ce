Run P03: placement settings of the plane
========================================

With the partition's own pins (an abstract written from its clock-tree database) and the top's RVT
netlist, the placed plane missed by 207 ps (TNS -30.5 ns). The worst paths were logic in the merge unit,
the register file's counters, the arbiter into the serializer and the crossbar scheduler. The top's
synthesis and placement then took LVT cells beside RVT.

On one LVT netlist, with the same floorplan and fences:

================================================ ============ ============ ==========
Placement                                        GPL WNS ps   WNS ps       TNS ps
================================================ ============ ============ ==========
45%, routability-driven, repair keeps pins       -888.6       -237.0       -32,992
45%, routability-driven, pin swaps               -888.6       -80.6        -767
45%, timing only, repair keeps pins              -238.4       -144.6       -11,392
45%, timing only, pin swaps                      -238.4       -21.0        -58
60%, timing only, pin swaps                      -5.3         +18.4        0
70%, timing only, pin swaps                      +15.1        +18.3        0
================================================ ============ ============ ==========

The band is a third full, so routability spreading only stretched the wires. The flow places at 60%, which
leaves room for the tree and hold buffers, without routability-driven spreading, and lets repair swap pins.
Global routing has not been run on these settings.
