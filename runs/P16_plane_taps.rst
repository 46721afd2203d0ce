Run P16: the H-tree's branches trimmed on sign-off's parasitics
===============================================================

``make chp_plane-gds`` on four threads, with the top's tree of run P17, then sign-off's parasitics
(``signoff run signoff/chp_plane.toml --only parasitics,slack``) and ``make check-clock-tree`` on
each layout below. Run C05 had measured the taps 19.5 ps apart at SS and 15.8 ps at FF, against the
project's target of 12 ps: ``u_port1`` at 247.4 ps, 7.0 ps after the next tap, and ``u_port5`` at
227.9 ps, 3.8 ps before the next.

Cause
-----

At placement the nine branches agree within 4.8 ps at SS (``cts.taps.rpt``), since every branch
has the same four hops of 66.5 um and the same stages. They part in routing. On the layout of run
P15, read from its DEF and the flow's extraction at SS:

========== ============= ====== ============== =============
Branch     Routed wire   Vias   Wire delay     Tap, flat SS
========== ============= ====== ============== =============
u_port5    268.7 um      50     31.8 ps        227.9 ps
u_port4    268.6 um      92     35.3 ps        231.7 ps
u_port3    268.9 um      100    36.4 ps        237.4 ps
u_port2    273.1 um      70     35.8 ps        238.1 ps
u_port0    273.5 um      114    37.8 ps        235.8 ps
u_port7    274.7 um      146    40.3 ps        239.8 ps
u_port6    274.9 um      94     39.1 ps        240.4 ps
u_port1    277.0 um      112    41.7 ps        247.4 ps
========== ============= ====== ============== =============

``u_port5``'s four hops run straight along one row on M6 with 10 to 16 vias each. ``u_port1``'s
second hop took 71.8 um for 66.8 um between its pins, 4.8 um of it on M4 and 54 vias, and its third
30 vias with 25 um on M7; the slower edges they leave add 7 ps in the stages as well. In the band
the rails' via stacks to M9 put an M6 pad on every rail under every strap, 2.7 um apart along each
row, so under the doubled spacing of the tree's rule about one M6 track a row is free for a hop, and
the band's buses take the same tracks. A hop that finds its track taken jogs between tracks or drops
to M4 and M5. Which hops meet this depends on the routing of everything else: with the H-tree as it
was and only the top's tree changed (run P17), the taps came out 11.9 and 9.1 ps apart, with
``u_port1`` and ``u_port6`` late and ``u_port5`` early.

Attempts
--------

Three changes were tried and taken back, each on a full layout:

============================================ ======================== ================
Attempt                                       Routed, flow (SS / FF)   Flat (SS / FF)
============================================ ======================== ================
none (the top's tree of run P17 alone)        9.5 / 7.9 ps             11.9 / 9.1 ps
hops charged for running within 3 um of       20.5 / 16.3 ps           not run
hops already laid, column at 6 rows
hops charged for running beside their own     11.7 / 9.6 ps            not run
branch's other hops
RVT twins chosen on the flow's extraction     7.9 ps, worse corner     12.0 / 8.5 ps
============================================ ======================== ================

Keeping the hops apart in ``flow/chp_plane/clock.tcl`` only moved the congestion, and no choice of
hops made at placement can see the tracks that routing leaves. The third attempt trimmed the routed
tree in the ECO with the flow's own extraction, which differs from sign-off's by up to 4.6 ps a
branch on this tree (the flow's tap against the flat tap, 6.2 to 10.8 ps apart), more than the trim
itself: it slowed ``u_port3``, which only the flow saw as early.

Fix
---

The ECO gives chosen stages of the early branches the RVT twin of INVx11, which has the footprint
and pins of the LVT cell, so no wire moves and sign-off's parasitics of the untrimmed layout stay
true of the trimmed one. ``make chp_plane-trim`` (``flow/chp_plane/trim.tcl``) reads those
parasitics at SS and FF, sets every stage back to LVT, and adds stages one at a time, each the one
that most narrows the worse corner's spread, or, where that stays, the taps' scatter about their
mean. It writes the list to ``flow/chp_plane/htree_trim.tcl``, which the ECO applies before its hold
rounds and which is part of the ECO's key. The list was chosen on the layout whose DEF has SHA-256
``0496dd3a...`` and holds ten stages: ``u_port5`` 1 and 3, ``u_port0`` 2 and 3, ``u_port4`` 2 and 3,
``u_port2`` 2, ``u_port3`` 2, ``u_port7`` 2, and the top's 2. It predicted 4.4 ps.

Taps
----

Flat, with both levels' parasitics joined at the partition pins (``make check-clock-tree``), at
each clock root's input:

============== ============ ============ ============ ============
Tap            C05 SS       C05 FF       P16 SS       P16 FF
============== ============ ============ ============ ============
u_port0        235.8 ps     193.9 ps     243.9 ps     195.0 ps
u_port1        247.4 ps     202.6 ps     243.3 ps     199.2 ps
u_port2        238.1 ps     194.9 ps     242.5 ps     196.1 ps
u_port3        237.4 ps     194.4 ps     242.2 ps     195.5 ps
u_port4        231.7 ps     190.4 ps     244.5 ps     196.2 ps
u_port5        227.9 ps     186.8 ps     243.9 ps     195.5 ps
u_port6        240.4 ps     197.3 ps     243.0 ps     199.6 ps
u_port7        239.8 ps     197.5 ps     243.4 ps     196.9 ps
top            239.9 ps     197.4 ps     240.4 ps     195.2 ps
spread         19.5 ps      15.8 ps      4.1 ps       4.6 ps
============== ============ ============ ============ ============

============================ ============ ============
Figure                       run C05      run P16
============================ ============ ============
insertion, SS                528.0 ps     524.6 ps
insertion, FF                379.3 ps     365.0 ps
flat skew, SS and FF         40.2, 38.6   57.6, 22.4
============================ ============ ============

Insertion keeps 75.4 ps of its 600 ps. The flat skew at SS rose with the top's faster tree (run
P17), whose registers now stand before the partitions'; it stays within 100 ps.

Open
----

The trim is chosen on one layout. Any change that reroutes the band needs a sign-off extraction and
``make chp_plane-trim`` again before the taps can be trusted; the list the ECO applies still names
its layout's checksum. A second round on the trimmed layout was not run.
