Run P13: whole sign-off of the plane with the grid of run P12
=============================================================

``signoff run signoff/chp_plane.toml --record -j 4``, run from a clean export of commit 49c76a5, on
the final layout of run P12 (the same DEF as ``make chp_plane-gds`` at that commit) and the
partition's views and GDS of run 014. The partition's own sign-off run that the ``levels`` check reads
is the one of run 014, which ended in SIGNOFF PASS.

Verdicts, as the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    FAIL  ir           1 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        3 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL chp_plane (not signed off): 27 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

What changed against run P11
----------------------------

The grid's via rules now pass::

    PASS  drc          3 of 3 items passed, 8466 s
            note: the deck ran on 281 of the die's 1404 windows; --seed draws others
            note: 189486 markers lie in 14 rules that stock blocks break too, and are not judged

V6.S.1-2-3 (26,674 markers in run P11) and M6.W.2 (413) are gone. Routing passes on the abstract with
the ways to the pins, 0 router violations. The run's figures went to ``runs/signoff.csv`` for the
first time (``record`` then compares nothing): setup +67.0 ps and hold +5.0 ps, 42,132 timed
endpoints, power 297.3 mW at the workload with the partitions' own figures, top cell area 8,561.9 um2,
signal wire 844,898 um.

The run's verdict is SIGNOFF FAIL, on ``ir`` alone; ``goals`` is open on the line rate (runs 011 and
013), which signoff/pending lists.

IR drop
-------

::

    FAIL  ir           1 of 2 items passed, 4976 s
            fail drop/VSS: 4.52 % (at most 2), 31.6 mV at u_port4 (462.849, 51.569)

VDD drops 1.30% (9.1 mV), against 3.13% in run P11: each VDD supply pin of a partition meets VDD straps
0.8, 2.4 and 4.0 um from its middle. VSS drops 4.52%, worse than the 3.37% of run P11. The check's
current file shows why: the VSS pin of ``u_port4`` at x = 463.02 um meets M8 only at y = 47.0 to 47.3
and 57.8 to 58.1 um, 4.3 and 6.2 um from its middle at 51.57 um. In the layout each group over a
partition has three VDD straps but one VSS strap, 27 against 9 over a partition. pdngen leaves out a
strap that stands 1.0 um or less from a strap of another definition, and the grid gave each pair a
definition of its own, so the second and third pairs lost their VSS straps, which stand 1.0 um above
the first and second pairs' VDD straps. One definition with the nets VSS VDD VSS VDD VSS VDD builds
all 27 straps of each net (trial at commit 688b792). That layout met setup (+8.8 ps at SS) and hold
(+4.7 ps at FF), but the router left 34 violations in the port-buffer strips beside the densest link
pins of ``u_port0`` and ``u_port5``, so it was taken back (commit e7bafc2) and the VSS drop stays
open. Six more calls of the router on that layout, in place of two, left 25. A further trial, with
every VSS strap built and the rails' stacks in the strips under only one strap pair in four, routed to 0
violations, with setup +49.9 ps at SS and hold +1.1 ps at FF after two routed rounds of hold repair
(11,777 hold buffers, 960.2 um2); it has had no sign-off run and is not in the flow. ``make chp_plane-gds`` at
commit e7bafc2 rebuilds the layout that this run judged (the same DEF, sha256 28aabf9c...).

Not run or not judged
---------------------

The partitions are timed by their views, not flat; run C03 reads both levels flat. ASAP7 has no LVS
deck, so lvs traced the metal to the cells' and the partitions' pins without device extraction, and it
did not look inside the partitions. Antenna rules do not exist for the kit.
