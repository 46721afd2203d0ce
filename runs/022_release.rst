Run 022: release 1.2.1, one make signoff from a clean clone
===========================================================

A clean clone of commit 7660331, made beside the locked limits so that ``lock`` compares them, with an empty
``build/``. ``make signoff`` ran once as one command; its steps are listed below in the order it ran them,
timed from the files they wrote. The two release runs ran one after the other in the same clone, started as
soon as the partition's whole sign-off and the plane's GDS existed, beside the plane's whole sign-off. CI
(``.ci/run`` from another clean clone of the same commit, with an empty ``HOME``) ran beside the partition's
steps and passed in 844 s.

===================================================== ========= =========================
Step                                                  Took      Result
===================================================== ========= =========================
``make signoff``, in all                              130.1 min exit 0
partition to GDS and views                            0.7 min   built
partition, whole sign-off (``-j 8``)                  14.0 min  SIGNOFF PASS, 29 passed
plane to GDS (``chp_plane-gds``)                      6.1 min   built
plane, whole sign-off (``-j 4``)                      85.7 min  SIGNOFF OPEN, 29 passed
own checks (``make -k checks``, run C08)              23.6 min  every check passes
``signoff run signoff/chp_port.toml --release -j 4``  26.0 min  SIGNOFF PASS, 29 passed
``signoff run signoff/chp_plane.toml --release -j 4`` 89.8 min  SIGNOFF FAIL on ``goals``
===================================================== ========= =========================

The steps took longer than in run 020 because CI and the two release runs shared the machine with them.
Both final DEFs are those of run 021 (sha256 ``309309f1...`` and ``2448fbbc...``), the plane's being the one
on which ``flow/chp_plane/htree_trim.tcl`` was chosen, so the layouts are those the records describe.
``make signoff`` printed ``sign-off: partition exit 0, plane exit 0, own checks exit 0``.

The partition
-------------

The whole sign-off and the release run printed the same verdicts, ``record`` included::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +85.5 ps and hold +7.0 ps, cell area 4,220.0 um2, power 18.59 mW, static drop 0.17% on VDD
and 0.17% on VSS, mutants 28 of 30 and 17 of 20, line and branch coverage 100% and 99.6%.

The plane
---------

The whole sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  crossings    5 of 5 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 424 s
    PASS  placement    4 of 4 items passed, 539 s
    PASS  macros       7 of 7 items passed, 679 s
    PASS  parasitics   3 of 3 items passed, 696 s
    PASS  electrical   13 of 13 items passed, 696 s
    PASS  slack        42 of 42 items passed, 698 s
    PASS  corners      11 of 11 items passed, 700 s
    PASS  coverage     3 of 3 items passed, 1120 s
    PASS  bench        16 of 16 items passed, 1151 s
    PASS  rtl          7 of 7 items passed, 1410 s
    PASS  power        4 of 4 items passed, 1605 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  ir           2 of 2 items passed, 2040 s
    PASS  clocks       16 of 16 items passed, 2179 s
    PASS  constrained  19 of 19 items passed, 2180 s
    PASS  exceptions   3 of 3 items passed, 2180 s
    PASS  sdc          23 of 23 items passed, 2182 s
    PASS  gatesim      24 of 24 items passed, 2264 s
    PASS  mutants      2 of 2 items passed, 4649 s
    PASS  drc          3 of 3 items passed, 5138 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN chp_plane (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +57.5 ps at SS and hold +7.2 ps at FF, cell area 8,191.5 um2, power 163.6 mW (the partitions
at 18.59 mW each, from the partition's own run), static drop 0.69% on VDD and 0.92% on VSS, mutants 27 of 30
and 19 of 20, line and branch coverage 99.4% and 99.0%. ``goals`` is open on ``bench_line_cycles``, 8.163
against 8.0, the one row of ``signoff/pending``.

The release run, which allows nothing open, printed the same items with ``goals`` as FAIL::

    FAIL  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL chp_plane (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

So the plane is not released as signed off.

The DRC deck ran on 36 of the partition's 100 windows and 281 of the plane's 1,404, as sign-off draws them;
markers of the rules that stock blocks break too are not judged. The kit has no LVS deck, so ``lvs`` traced
the metal to the cells' pins. The partitions' power in the plane is the figure given to sign-off, not
simulated inside the plane.
