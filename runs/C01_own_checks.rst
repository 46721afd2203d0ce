Run C01: first run of the own checks
====================================

Every own check of ``doc/checks.rst`` ran once on what exists. The
partition is its final layout of run 005, with the netlist and the
parasitics that its sign-off run extracted (``build/signoff/chp_port/``).
The top has no final layout yet, so its clock-tree stage (``cts.v`` and
``cts.def``, commit e34ca02 with the working tree's clock script and
constraints) stands in. The top's wires carry no parasitics in the flat session, so every
figure that crosses the top is an estimate, and each check that reads
the top fails for that reason even where its figures are met. The scan
shift and the four-state reset read no layout figure and are final for
the inputs named.

============================== ============= ============= ===============
Figure                         Limit         SS            FF
============================== ============= ============= ===============
setup WNS, flat                0             +77.2 ps      +380.4 ps
hold WNS, flat                 0             -75.0 ps      -44.5 ps
hold TNS, flat                               -9,468 ps     -11,756 ps
hold, top to partition         0             +21.6 ps      +6.0 ps
hold, partition to top         0             +82.7 ps      +26.9 ps
hold, partition to partition   0             +771.1 ps     +652.7 ps
hold, within the partition     0             +33.7 ps      +8.3 ps
tap spread (9 taps)            20 ps         18.5 ps       10.5 ps
insertion, root to flop        600 ps        457.0 ps      243.6 ps
flat skew, core_clk            100 ps        110.0 ps      53.9 ps
============================== ============= ============= ===============

=================================== ============= ==========================
Figure                              Limit         Measured
=================================== ============= ==========================
partition utilization (final)       54% +- 4      58.0004%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 264,601 cells
hold buffers, partition             under 10%     6.90% (3,551 buffers)
hold buffers, top (clock tree)      under 10%     10.59% (12,338 buffers)
hold buffers, plane                 under 10%     7.68%
scan shift, partition               4 chains      4 shift (1,654 and 1,655)
scan shift, top (clock tree)        10 chains     10 shift (89 to 8,275)
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= ==========================

The worst flat hold paths are all inside the top and all end at a scan
input, such as ``u_serializer.g_entry[6].valid_r`` to
``u_xbar_sched.dest_match[9]/SI`` (-75.0 ps at SS), which the top's
hold repair has not reached at the clock-tree stage. Every class that
crosses a partition's edge meets hold at both corners, and the hold
inside the partitions, 8.3 ps at FF, is the figure of the partition's
own sign-off run. Flat setup is met with at least 77 ps.

The top's tap is the root of its own tree behind the H-tree's top branch
(``clkbuf_0_core_clk/A``). It arrives 18.5 ps after the eight partition
taps at SS, which arrive together because the top's wires are ideal.
The flat skew at SS, 110 ps, lies between the earliest top registers
behind clock gates in the serializer (309 ps) and the latest partition
registers (419 ps).

The partition's final layout holds 58.0004% of its die, 0.0004 points
over the tolerance that the floorplan check applies to the
placed layout. The hold buffers of the clock-tree stage made the
difference. The top's hold buffers are 10.59% of its cell area at the
clock-tree stage, over the limit, while its hold repair is still under
way.

Two findings of the checks themselves. The first flat session took the
top's tap at the start of the top's branch (``clk_htree_top_0/A``), where
the branch inverts, and read the falling edge's arrival as 658 ps. The
tap is now followed to the first cell that fans out, and arrivals are
those of the rising edge at the root. Verilator refused the top's
clock-tree netlist because 37 H-tree instances share the names of nets
(``clk_htree_top_1`` is both), so the scan check renames them in its
copy. The flat sessions took about nine minutes a corner, side by side,
the top's scan shift 17 minutes (most of it the build) and the
partition's one minute.

The partition's parasitics were seen to reach every copy. Of the
drivers inside the partitions that the session leaves unannotated
(522 a copy), the full adders' carry outputs drive no load, the register
files' read data outputs are partly unread, and the output buffers drive
nets that go on in the top, whose own parasitics are missing.

Not run: the flat session with the top's own parasitics, and every
check on the top's final layout, which does not exist yet.
