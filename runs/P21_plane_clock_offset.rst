Run P21: the top's registers before the partitions' at FF once more
=====================================================================

``make chp_port-gds chp_port-views`` and ``make chp_plane-gds`` (the plane on four threads), then
``signoff run signoff/chp_plane.toml --only parasitics,slack``, ``make chp_plane-trim``, the plane's
ECO again, and ``make check-hold-buffers`` and ``scripts/hold_classes.py`` on each final layout, from
commit 156ec86 with the changes of commit 6bb490b applied one at a time. The partition is that of
run P19 until the delay buffer below is added.

Cause
-----

With the register files gated (run P19), the plane was built again from synthesis, with the tree
settings of release 1.1. Its top's registers came out 15.8 ps after the partitions' at FF, where
release 1.1 had them 6.4 ps before, and the top took 10,326 hold cells against 5,428. The partition
had not moved much: its registers stand 3 ps later at FF than at 1.1. The top's tree had: from its
tap to the registers' mean it took 133.6 to 140.7 ps at FF on these layouts, against 120.2 ps at 1.1,
on a placement whose registers spread the same way (mean x 246 um against 242 um).

The tree builder chose different levels. Walking the clock path to one of the crossbar's registers
at CTS, 1.1's tree had four levels below its root and the new one five, with a repeater of fanout
one on the crossbar's branch, and its root stood 40 um east of the tap with all four loads 56 to 78
um away::

   1.1   clkbuf_0 216.3 -> clkbuf_2_0__f 251.3 -> leaf_2 271.8 -> 4_3__f 291.8 -> leaf_54 315.2 ps
   P21   clkbuf_0 218.1 -> 1_0_0 255.6 -> 3_0_0 284.6 -> 4_0_0 297.8 -> 5_2__f 318.3 -> leaf_56 339.6 ps

Each ps that the top's registers stand after the partitions' at FF costs about 200 hold cells,
most of them on paths from the partitions into the top (4,693 of 8,458 at +6.7 ps). The partitions
cannot simply wait longer: a delay there costs the plane's insertion at SS 2.2 times what it gains
at FF, since RVT scales that much between the corners.

Fix
---

Four changes, each judged at the ECO:

* The top's tree is built under eight clustering settings (the library's defaults, a slew aim of
  50 ps, a cluster span of 120 um, and combinations of aims of 45 to 55 ps and spans of 80 to 160
  um) and the tree whose registers come earliest at FF is kept: 140.0 to 168.2 ps after the port on
  these placements. The same setting gave +7.7 ps when built alone and -6.0 ps when built after three
  others, so the builder also depends on what earlier trees left placed. The stage is deterministic
  at a given input.
* One BUFx6f ahead of the partition's tree root, beside it, puts the partition's registers 9.8 ps
  later at FF and 21.6 ps later at SS (its fast view's clock tree paths 145.4 against 135.5 ps).
* With both, the top's registers stood 18.2 ps before the partitions' at FF but 61.8 ps before at SS,
  and the flat skew at SS was 102.7 ps against its limit of 100. The padding behind the top's tap now
  also adds one BUFx6f while the top's registers stand more than 35 ps before the partitions' at SS
  by the clock stage's estimate, which the routed plane exceeds by about 18 ps. One was added.
* The ECO's link budgets count from the FF register as sign-off does, with a 3 ps allowance on the
  link inputs (run P20).

The trim's top tap was the input of the top tree's root, which the padding put 20 ps behind the
H-tree. Chosen so, the trim slowed 19 stages of the partitions' branches and left 20.9 ps of
spread. The top's tap is now the input of the first cell behind the H-tree's last stage, both in
``flow/chp_plane/trim.tcl`` and in the flat session's ``scripts/flat_timing.tcl``, as a partition's
is its clock pin. The H-tree was then trimmed on sign-off's parasitics of the layout
``ce47af04...``: six stages take the RVT twin, one of them on the top's branch, and the taps spread
5.9 ps there in place of 15.5 ps.

Results
-------

Each row is the final layout of one variant:

======================================= ============ =========== ======== ===========
Variant                                 Top - parts  Hold cells  Share    Top area
                                        at FF, ps    (top)                um2
======================================= ============ =========== ======== ===========
release 1.1 (run P17)                   -6.4         5,428       4.91%    8,075.6
gated register files, 1.1's settings    +15.8        10,326      n/a      n/a
slew aim 50 ps                          +6.7         8,458       7.47%    8,282.9
slew aim 50 ps, span 120 um             +0.1         8,531       7.43%    8,346.1
and partition delay                     +7.7         10,427      8.88%    8,439.6
partition delay, 1.1's settings         +14.7        10,675      9.10%    8,562.7
partition delay, best of four           -6.0         8,027       6.95%    8,336.3
and link allowance, trim                -7.8         8,395       7.23%    8,361.7
partition delay, best of eight, trim    -18.2        6,825       5.79%    8,173.8
no partition delay, best of eight       +11.4        10,537      8.88%    8,522.2
partition delay, best of eight, one     -4.6         7,490       6.54%    8,293.5
BUFx6f behind the top's tap, trim
======================================= ============ =========== ======== ===========

The last row is the layout that release 1.2 carries (DEF ``5500c909...``). The row before it,
without the partition's delay, shows what the top's tree alone does with the same settings on
another placement. Its hold cells by class: 3,808 from the partitions into the top, 2,104 on scan hops within
the top, 1,514 on link inputs and 61 from the top into a partition (release 1.1: 1,925, 1,403,
1,824 and 272). On it, sign-off's parasitics and slack give setup +124.5 ps at SS and hold +7.1 ps
at FF. Flat (``make checks``): setup +106.7 ps at SS, hold +26.9 ps at SS and +8.8 ps at FF, taps
7.7 and 6.0 ps apart at SS and FF, insertion 537.2 ps at SS (62.8 ps inside the limit) and flat
skew 71.3 ps at SS. The top's registers stand 4.6 ps before the partitions' at FF and 31.3 ps
before at SS.

Power at the workload moved little with these changes. The partition with its BUFx6f reads 18.476
mW against 18.468 mW in run P19 (clock 2.488 against 2.485 mW). The top's own cells read 14.96 mW
against 14.89 mW at release 1.1: clock 2.97 (3.12), sequential 4.91 (4.91) and combinational 7.09
(6.87) mW, from sign-off's power check with ``--record`` on the final layout. The plane reads 162.8 mW.

Not met
-------

The top's cell area, 8,293.5 um2, stays 2.7% over release 1.1's 8,075.6 um2, nearly all of it in
hold cells (7,490 against 5,428). The changes above are the attempts; what limits the figure is the
top's tree, whose latency at FF the tree builder sets within about 20 ps by its choice of levels,
the insertion at SS that a later partition costs, and the flat skew at SS that a top standing far
ahead of the partitions costs.
