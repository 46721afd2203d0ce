Run 019: release 1.1, one make signoff from a clean clone
=========================================================

A clean clone of commit 89274a7, made beside the locked limits so that ``lock`` compares them, with
an empty ``build/``. ``make signoff`` ran once as one command; its steps are listed below in the
order it ran them. The two release runs started in the same clone as soon as the partition's whole
sign-off and the plane's GDS existed, and ran beside the plane's whole sign-off to save time on the
same machine:

===================================================== ======== =========================
Step                                                  Took     Result
===================================================== ======== =========================
``make signoff``, in all                              94.7 min exit 0
partition to GDS and views                            0.7 min  built
partition, whole sign-off (``-j 8``)                  10.2 min SIGNOFF PASS, 29 passed
plane to GDS (``chp_plane-gds``)                      2.8 min  built
plane, whole sign-off (``-j 4``)                      65.2 min SIGNOFF OPEN, 29 passed
own checks (``make -k checks``, run C06)              15.7 min every check passes
``signoff run signoff/chp_port.toml --release -j 4``  20.0 min SIGNOFF PASS, 29 passed
``signoff run signoff/chp_plane.toml --release -j 4`` 65.9 min SIGNOFF FAIL on ``goals``
===================================================== ======== =========================

The partition's final DEF is the one of runs 016 and 018 (sha256 ``7750c990...``) and the plane's
the one of runs P16 and P17 (``400a43bf...``), so the layouts are those the records describe. ``make
signoff`` printed ``sign-off: partition exit 0, plane exit 0, own checks exit 0``.

The partition
-------------

The whole sign-off and the release run printed the same verdicts, lock included::

    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS chp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures, equal to release 1.0's: setup +85.5 ps and hold +8.2 ps, cell area 4,136.4 um2, power
35.05 mW, static drop 0.61% on VDD and 0.58% on VSS, mutants 28 of 30 and 17 of 20, line and branch
coverage 100% and 99.6%.

The plane
---------

The whole sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  crossings    5 of 5 items passed, 347 s
    PASS  macros       7 of 7 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  rtl          7 of 7 items passed, 453 s
    PASS  electrical   13 of 13 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 493 s
    PASS  slack        39 of 39 items passed, 494 s
    PASS  corners      11 of 11 items passed, 498 s
    PASS  coverage     3 of 3 items passed, 910 s
    PASS  bench        16 of 16 items passed, 1082 s
    PASS  routing      6 of 6 items passed, 1598 s
    PASS  clocks       16 of 16 items passed, 1626 s
    PASS  constrained  19 of 19 items passed, 1626 s
    PASS  exceptions   3 of 3 items passed, 1626 s
    PASS  sdc          23 of 23 items passed, 1628 s
    PASS  gatesim      24 of 24 items passed, 1700 s
    PASS  power        4 of 4 items passed, 1715 s
    PASS  ir           2 of 2 items passed, 1869 s
    PASS  mutants      2 of 2 items passed, 3794 s
    PASS  drc          3 of 3 items passed, 3913 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN chp_plane (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The release run printed the same but for its last lines, since a release allows nothing open::

    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL chp_plane (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

``record`` compared both runs with the rows that commit 2058219 wrote to ``runs/signoff.csv`` from
the same layout, and found them equal.

Figures against 1.0
-------------------

================================== ====================== ======================
Figure                             1.0 (runs 018, P15,    1.1 (runs 019, C06)
                                   C05)
================================== ====================== ======================
plane, whole sign-off              OPEN, 27 passed        OPEN, 29 passed
plane, release run                 FAIL on goals          FAIL on goals
partition, both runs               PASS                   PASS
plane setup at SS (views)          +123.2 ps              +124.2 ps
plane hold at FF (views)           +8.0 ps                +3.3 ps
flat setup at SS                   +103.5 ps              +103.5 ps
flat hold, SS and FF               +21.1, +5.7 ps         +25.0, +7.6 ps
tap spread, SS and FF              19.5, 15.8 ps          4.1, 4.6 ps
insertion, SS and FF               528.0, 379.3 ps        524.6, 365.0 ps
flat skew, SS and FF               40.2, 38.6 ps          57.6, 22.4 ps
top hold cells                     10,617, 8.98%          5,428, 4.91%
plane hold cells                   5.05%                  4.22%
top cell area                      8,447.9 um2            8,075.6 um2
plane power                        296.0 mW               295.7 mW
plane wire                         786,073 um             773,752 um
static drop VDD, VSS (top)         1.30%, 1.74%           1.30%, 1.74%
flat timing in shift               not run                every class passes
================================== ====================== ======================

The whole runs of 1.0 had 27 and 28 checks passed, with ``lock`` N/A in a clone that had no locked
limits beside it; here ``lock`` passes. The plane's hold on the views fell from +8.0 to +3.3 ps, on
the link input ``lnk7_rx_dat_data[6]`` into ``u_port7`` at FF. In 1.0 the ECO had lowered the link
inputs' minimum input delay by the 13 to 17 ps that the top's registers stood after the partitions' at
FF, which gave them that much more hold; with the top's registers now before the partitions' (run
P17) it lowers nothing, and the ECO's 5 ps margin on its own extraction reads 3.3 ps on sign-off's.
Flat, where the budget counts from every register's mean, the link inputs' worst hold is +7.6 ps.

Not run or open
---------------

* The line rate stays open: 8.163 cycles per line against 8.0 (runs 011, 013 and 017).
* ``drc`` judged 281 of the plane's 1,404 windows and 36 of the partition's 100; ``lvs`` is a metal
  trace, since the kit has no LVS deck.
* The release runs overlapped the plane's whole sign-off instead of following ``make signoff``.
* The views, their read-back and the views against flat were made after ``make signoff`` in the same
  clone; they are described in the integration notes. The plane's read-back from its views alone
  misses hold at FF by 0.6 ps on ``lnk7_rx_dat_data[6]`` into ``u_port7`` (-0.1 and 0.0 ps on two
  more link inputs), which sign-off times at +3.3 ps and the flat session at +7.6 ps. This is not a
  sign-off check, and it is left open.
