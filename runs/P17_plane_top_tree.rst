Run P17: the top's clock tree matched to the partitions' at FF
==============================================================

``make chp_plane-gds`` on four threads from commit 178361e, with the trim of run P16 on top (commit
3e413e9), then sign-off's parasitics, the flat session, ``make check-hold-buffers``,
``scripts/hold_classes.py`` on the final netlist, ``make views`` and ``make view-flat``. Run C05 had
counted 10,617 hold cells in the top, 8.98% of its cell area against the project's target of 7.0%.

Cause
-----

The top's tree is LVT (BUFx6f to BUFx24 under a BUFx24 root), the partitions' trees RVT. The two
scale differently between the corners, and the flow met their register means at SS. On the layout
of run P15 (``eco.taps.rpt``) the top's registers stood 5.2 ps before the partitions' at SS and
13.3 ps after them at FF. Every path from a partition into the top carried those 13 ps at FF on top
of the late derate and hold uncertainty on its uncommon clock path, and 6,452 of the hold cells sat
on such paths.

The tree's leaves were mostly BUFx6f and BUFx8: on the path to ``u_xbar.source_data[115]`` the leaf
levels took 25.8 and 35.0 ps at SS of the 204 ps from the top's tap to the register. Its latency is
set by the leaves, and the leaves' by their strength.

Fix
---

The top's tree is built of BUFx12, BUFx16f and BUFx24 alone (``clock_buffers`` in
``flow/chp_plane/setup.tcl``). The padding behind the top's tap now compares the means at FF, the
corner where hold binds, and adds a buffer only where the top's registers would stand more than
20 ps before the partitions' there. It adds none on this layout.

================================== ================ ================
Register means, top minus          run P15          run P17
partitions
================================== ================ ================
placement estimate, SS             +13.8 ps         -15.3 ps
placement estimate, FF             +28.1 ps         +6.9 ps
routed, SS                         -5.2 ps          -32.3 ps
routed, FF                         +13.3 ps         -6.4 ps
================================== ================ ================

A tree of the same family as the partitions' (RVT) took 315.5 to 337.8 ps in run P14, about 80 ps
after the partitions' trees, which the H-tree cannot give back without the top's tap leaving the
others. The uncommon clock path of a boundary path is not shortened: the H-tree branches only at the
centre, so a partition's registers and the top's share the trunk alone, as the plan's clock
structure has it.

Hold cells
----------

``scripts/hold_classes.py`` on the final netlists:

================================== ============ ============
Class                              run C05      run P17
================================== ============ ============
partition into the top             6,452        1,925
link input into a partition        1,946        1,824
scan shift, into SI                2,186        1,403
top into a partition               24           272
other                              9            4
all, cells                         10,617       5,428
top, share of cell area            8.98%        4.91%
partition, share of cell area      4.05%        4.05%
plane, share of cell area          5.05%        4.22%
================================== ============ ============

The partition is unchanged (run 016). The top's cell area fell from 8,447.9 to 8,075.6 um2.

Timing
------

Flat, with the parasitics joined at the partition pins, in the ``func`` mode:

=============================== ============ ============ ============ ============
Class                           Setup SS     Hold SS      Setup FF     Hold FF
=============================== ============ ============ ============ ============
top to partition                +206.7 ps    +73.6 ps     +478.6 ps    +7.6 ps
partition to top                +137.5 ps    +113.4 ps    +393.4 ps    +21.9 ps
partition to partition          +126.5 ps    +718.3 ps    +342.0 ps    +604.1 ps
within a partition              +103.5 ps    +32.2 ps     +371.0 ps    +8.2 ps
within the top                  +129.0 ps    +25.0 ps     +381.6 ps    +8.8 ps
=============================== ============ ============ ============ ============

The worst hold path at FF is the link input ``lnk6_rx_rsp_data[0]`` into
``u_port6/u_rx.response_data_in[0]``. Setup from the partitions into the top fell from +130.4 ps
(run C05) to +137.5 ps at worst, since the top's registers now stand earlier; the flow's setup slack
is +116.7 ps, and sign-off's on the views +124.2 ps with hold +3.3 ps.

``make view-flat`` over the 4,165 top endpoints fed from a partition:

========================================== ===================== =====================
Figure                                     run C05               run P17
========================================== ===================== =====================
register endpoints, views most optimistic  +3.7 ps               +3.7 ps (2,693)
register endpoints optimistic by over 5 ps 0                     0
output ports, views most optimistic        +3.7 ps at most       +12.6 ps (1,472)
output ports, lowest flat slack                                  +63.7 ps
median, views minus flat                   +2.1 ps               +2.6 ps
========================================== ===================== =====================

The views stay within the ECO's 5 ps of hold margin at every register. The link outputs read up to
12.6 ps better on the views than flat because their budget counts from the mean register arrival,
which the views take from the top's registers and flat from every register; those means now stand
6.4 ps apart at FF in the other direction from before. Their flat hold slack is +63.7 ps or more.
