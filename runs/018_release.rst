Run 018: release 1.0, both levels from a clean clone
====================================================

A clean clone of commit 0c3ace3, built and judged with the targets that ``make signoff`` runs, the
partition's sign-off beside the plane's flow and the plane's release run beside its whole sign-off,
to save time on the same machine:

===================================================== ======= ======================
Step                                                  Took    Result
===================================================== ======= ======================
``make chp_port-gds chp_port-views``                  1 min   built
``signoff run signoff/chp_port.toml -j 8 --record``   14 min  SIGNOFF PASS
``make chp_plane-gds``                                5 min   built
``signoff run signoff/chp_plane.toml -j 4 --record``  101 min SIGNOFF OPEN (run P15)
``signoff run signoff/chp_port.toml --release -j 8``  15 min  SIGNOFF PASS
``signoff run signoff/chp_plane.toml --release -j 4`` 92 min  SIGNOFF FAIL (below)
the own checks (``make -k checks``, run C05)          13 min  every check passes
===================================================== ======= ======================

No single ``make signoff`` ran from start to end: its steps ran one by one, as above, in the clone's
``build/``. The clone was not beside the locked limits, so ``lock`` was N/A in these runs; it passes
in CI and was run again from the working tree (below). The partition's flow and sign-off repeat run
016 exactly (final DEF sha256 ``7750c990...``, the same figures), so the partition's record there
stands for this layout.

The partition
-------------

The whole sign-off and the release run printed the same verdicts; the release run's (the lock line in other
words)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    SIGNOFF PASS chp_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup +85.5 ps and hold +8.2 ps, 28,638 timed endpoints, 17,891 synthesized cells, cell area
4,136.4 um2, die 9,765.4 um2, power 35.05 mW, static drop 0.61% on VDD and 0.58% on VSS. The release
run's ``record`` compared its figures with ``runs/signoff.csv`` and found them equal.

The plane
---------

Run P15 gives the plane's whole sign-off. The release run printed:

The release run failed on ``goals``, the line rate that the whole sign-off leaves open, and on
``record``: it compared its figures with ``runs/signoff.csv`` as the clone held it, and that file had
been set back to its committed rows of run P13 after run P15 wrote its own, so setup slack (0.123 against
0.067 ns) and wire length (786,073 against 844,898 um) differed from the record. The figures are run
P15's, which the file now holds. The verdicts::

    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 54 s
    ...
    PASS  mutants      2 of 2 items passed, 5066 s
    PASS  drc          3 of 3 items passed, 5493 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       20 of 22 items passed, 0 s
            fail setup_slack_ns: 0.12323, recorded as 0.066962 (within 0.0235)
            fail wire_length_um: 7.8607e+05, recorded as 8.449e+05 (within 1.69e+04)
    SIGNOFF FAIL chp_plane (not signed off): 27 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed, as in run P15. A second release run on the same layout, from the clone
brought to commit 5a55097 so that the record file holds run P15's figures, took 87 minutes and failed on
``goals`` alone::

    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  placement    4 of 4 items passed, 317 s
    PASS  crossings    5 of 5 items passed, 343 s
    PASS  lvs          7 of 7 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  macros       7 of 7 items passed, 466 s
    PASS  parasitics   3 of 3 items passed, 626 s
    PASS  electrical   13 of 13 items passed, 626 s
    PASS  slack        39 of 39 items passed, 627 s
    PASS  corners      11 of 11 items passed, 627 s
    PASS  power        4 of 4 items passed, 971 s
    PASS  rtl          7 of 7 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1182 s
    PASS  bench        16 of 16 items passed, 1450 s
    PASS  coverage     3 of 3 items passed, 1452 s
    PASS  routing      6 of 6 items passed, 2110 s
    PASS  clocks       16 of 16 items passed, 2315 s
    PASS  constrained  19 of 19 items passed, 2316 s
    PASS  exceptions   3 of 3 items passed, 2316 s
    PASS  sdc          23 of 23 items passed, 2318 s
    PASS  gatesim      24 of 24 items passed, 2376 s
    PASS  mutants      2 of 2 items passed, 4765 s
    PASS  drc          3 of 3 items passed, 5203 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL chp_plane (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The plane's release therefore fails on the line rate alone, the item that ``signoff/pending`` lists.

Lock
----

``signoff run signoff/NAME.toml --only lock`` from the working tree at commit 9f52c25, beside the
locked limits, on both levels::

    PASS  lock         2 of 2 items passed
    SIGNOFF PARTIAL chp_port (not signed off): 1 passed; not run: ...
    PASS  lock         2 of 2 items passed
    SIGNOFF PARTIAL chp_plane (not signed off): 1 passed; not run: ...
