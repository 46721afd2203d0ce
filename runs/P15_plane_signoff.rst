Run P15: whole sign-off of the plane at release 1.0
===================================================

``signoff run signoff/chp_plane.toml -j 4 --record`` on the layout that ``make chp_plane-gds`` builds
at commit 0c3ace3 from a clean clone (final DEF sha256 ``45ca257e...``), with the partition's views
and GDS of the same clone, whose own sign-off passed (run 018). It took 101 minutes, most of it in
``drc`` (5,716 s) and ``mutants`` (4,992 s), which ran side by side.

Verdicts, as the run printed them (the lock line in other words)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  crossings    5 of 5 items passed, 346 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 609 s
    PASS  electrical   13 of 13 items passed, 609 s
    PASS  slack        39 of 39 items passed, 610 s
    PASS  corners      11 of 11 items passed, 610 s
    PASS  equiv        6 of 6 items passed, 611 s
    PASS  macros       7 of 7 items passed, 1000 s
    PASS  power        4 of 4 items passed, 1351 s
    PASS  coverage     3 of 3 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1689 s
    PASS  routing      6 of 6 items passed, 2229 s
    PASS  rtl          7 of 7 items passed, 2240 s
    PASS  bench        16 of 16 items passed, 2307 s
    PASS  gatesim      24 of 24 items passed, 2678 s
    PASS  clocks       16 of 16 items passed, 2684 s
    PASS  constrained  19 of 19 items passed, 2684 s
    PASS  exceptions   3 of 3 items passed, 2684 s
    PASS  sdc          23 of 23 items passed, 2688 s
    PASS  mutants      2 of 2 items passed, 4992 s
    PASS  drc          3 of 3 items passed, 5716 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN chp_plane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check passes but ``goals``, which is open on the line rate alone, the row of
``signoff/pending``. The frozen outline's goal on ``die_area_um2`` passes: 514.404 x 262.440 um,
135,000 um2 against 135,100. ``lock`` was N/A here because the clone stood away from the locked
limits; it passes from the working tree (run 018).

Figures
-------

================================ ============== ============== ==========
Figure                           run P13        run P15        Limit
================================ ============== ============== ==========
setup WNS at SS                  +67.0 ps       +123.2 ps      0
hold WNS at FF                   +5.0 ps        +8.0 ps        0
hold WNS at SS                                  +21.1 ps       0
static drop, VDD                 1.30%          1.30%          2%
static drop, VSS                 4.52%          1.74%          2%
router violations (``routing``)  0              0              0
DRC markers judged               0              0              0
worst slew at SS                                240.6 ps       320 ps
top cell area                    8,561.9 um2    8,447.9 um2
signal wire                      844,898 um     786,073 um
power at the workload, TT        297.3 mW       296.0 mW
timed endpoints                  42,132         42,132
================================ ============== ============== ==========

The VSS drop falls from 4.52% to 1.74% because every VSS strap over the partitions is now built (run
P14); the worst point is still ``u_port4``'s VSS pin at (462.849, 51.569) um. ``drc`` ran the deck on
281 of the die's 1,404 windows, as its note says, with 0 markers judged; 190,117 markers lie in the 15
rules that stock blocks break too.

The layout's first sign-off
---------------------------

The first whole sign-off of the plane's new layout (run P14's, commit 142196a) failed ``electrical``
on two pins alone: the outputs of the delay cells ``hold32522`` and ``hold36084`` reached 375 and 369
ps of slew at SS, against 320 ps, where legalization had moved each about 50 um from its load. The
ECO now swaps a hold cell whose edge passes 288 ps at SS for the buffer of the same width after each
routed round, and routes again (commit 6f6b629): three cells changed and 19 nets were rerouted, and
this run's worst slew is 240.6 ps. That first run's record was lost with its machine; the figures
above are this run's.

Sign-off's extraction is part of the ECO stage's key, so ``make chp_plane-gds`` (and ``make views``,
which calls it) runs the plane's ECO again after this run. In a copy of the clone's build it wrote the
same final DEF, sha256 ``45ca257e...``: the views of run 018 are of the layout judged here.

Not run or not judged
---------------------

The partitions are timed by their views here, not flat; run C05 times both levels flat. ASAP7 has no
LVS deck, so ``lvs`` traced the metal to the cells' and the partitions' pins without device
extraction, and did not look inside the partitions. The kit has no antenna rules. ``drc`` judged a
fifth of the die's windows, drawn by its seed.
