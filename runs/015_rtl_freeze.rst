Run 015: RTL freeze
===================

The RTL is frozen at commit 0d6f914, the last commit that changed ``rtl/`` or ``macros/``. Both levels
were taken from it to routed layouts and GDS, the partition in run 014 and the plane in run P10, and
neither the whole sign-off runs of both levels (014, P11) nor the own checks (C02) called for an RTL
change: what they leave open lies in the plane's power grid and in the floorplan. Run 013, on the line rate, tried other crossbar
schedulers and kept none. Any later change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit.

Sizes
-----

``TABLE_DEPTH`` stays 32 (run 010), the smallest depth at which the workload meets one cycle per
request. Cells are counted from the DEF of each stage, without taps, end caps and fill.

============================== ============= ============= ==================
Stage                          Partition     Top           Plane (8 + top)
============================== ============= ============= ==================
synthesis (scan-ready)         17,885        34,348        177,428
detailed placement             19,859        54,099        212,971
final, routed                  24,041        64,390        256,718
============================== ============= ============= ==================

Each partition also holds five register-file macros (40 in the plane). The synthesis counts are those of
the sign-off size check on each level's netlist. The placed
total lies 10% over the planned 193,000 cells, since the top grew from 34,348 to 54,099 cells at
placement, mostly port buffers in the strips and repeaters across the band (run P06). No depth that
meets the request rate comes nearer (run 010).

Dimensions
----------

================================ ==========================================
Item                             Value
================================ ==========================================
partition outline                98.82 x 98.82 um, 54% utilization of the
                                 scan netlist and taps at the outline
partition utilization, final     58.0%
band between the partition rows  60.2 um
channels between partitions      4.0 um
die, bounding box of the L       514.4 x 262.2 um = 134,876 um2
die, the L itself                114,282 um2
================================ ==========================================

The outline's derivation and the band's growth from 30 to 60.2 um are given in the plan's floorplan
section.

Open at the freeze
------------------

``line_cycles`` is 8.163 against 8.0 (runs 011 and 013), and the partition's final utilization is
58.0% against 54% with a tolerance of 4 points. Both stand in ``signoff/pending``, with the plane's
layout items of runs P11 and C02.
