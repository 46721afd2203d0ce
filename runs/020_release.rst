Run 020: release 1.2, one make signoff from a clean clone
=========================================================

A clean clone of commit b365bbf, made beside the locked limits so that ``lock`` compares them, with
an empty ``build/``. ``make signoff`` ran once as one command; its steps are listed below in the
order it ran them, timed from the files they wrote. The two release runs started in the same clone
as soon as the partition's whole sign-off and the plane's GDS existed, and ran beside the plane's
whole sign-off to save time on the same machine. CI (``.ci/run`` from another clean clone of the
same commit, with an empty ``HOME``) ran beside the partition's steps and passed in 761 s.

===================================================== ======== =========================
Step                                                  Took     Result
===================================================== ======== =========================
``make signoff``, in all                              93.0 min exit 0
partition to GDS and views                            0.6 min  built
partition, whole sign-off (``-j 8``)                  10.9 min SIGNOFF PASS, 29 passed
plane to GDS (``chp_plane-gds``)                      3.9 min  built
plane, whole sign-off (``-j 4``)                      62.3 min SIGNOFF OPEN, 29 passed
own checks (``make -k checks``, run C07)              15.4 min every check passes
``signoff run signoff/chp_port.toml --release -j 4``  18.8 min SIGNOFF PASS, 29 passed
``signoff run signoff/chp_plane.toml --release -j 4`` 62.4 min SIGNOFF FAIL on ``goals``
===================================================== ======== =========================

The partition's final DEF is the one of runs P21 (sha256 ``56f73b4c...``) and the plane's the one on
which ``flow/chp_plane/htree_trim.tcl`` was chosen (``5500c909...``), so the layouts are those the
records describe. ``make signoff`` printed ``sign-off: partition exit 0, plane exit 0, own checks
exit 0``.

The partition
-------------

The whole sign-off and the release run printed the same verdicts, lock included::

    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS chp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +86.3 ps and hold +7.3 ps, cell area 4,114.4 um2, power 18.476 mW, static drop 0.16%
on VDD and 0.17% on VSS, mutants 28 of 30 and 17 of 20, line and branch coverage 100% and 99.6%.

The plane
---------

The whole sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  crossings    5 of 5 items passed, 122 s
    PASS  grid         7 of 7 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  macros       7 of 7 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  electrical   13 of 13 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 612 s
    PASS  slack        39 of 39 items passed, 613 s
    PASS  corners      11 of 11 items passed, 613 s
    PASS  coverage     3 of 3 items passed, 747 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  bench        16 of 16 items passed, 831 s
    PASS  routing      6 of 6 items passed, 948 s
    PASS  power        4 of 4 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1674 s
    PASS  gatesim      24 of 24 items passed, 1728 s
    PASS  clocks       16 of 16 items passed, 1735 s
    PASS  constrained  19 of 19 items passed, 1738 s
    PASS  exceptions   3 of 3 items passed, 1738 s
    PASS  sdc          23 of 23 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 3539 s
    PASS  drc          3 of 3 items passed, 3736 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN chp_plane (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The release run printed the same but for its last lines, since a release allows nothing open::

    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_line_cycles: 8.163 (at most 8) [open: ...]
    SIGNOFF FAIL chp_plane (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

``record`` compared both levels with the rows that commits ce471d0 and b365bbf wrote to
``runs/signoff.csv`` with ``--record`` from the same layouts, and found them equal.

Figures against 1.1
-------------------

================================== ====================== ======================
Figure                             1.1 (runs 019, C06)    1.2 (runs 020, C07)
================================== ====================== ======================
plane, whole sign-off              OPEN, 29 passed        OPEN, 29 passed
plane, release run                 FAIL on goals          FAIL on goals
partition, both runs               PASS                   PASS
partition power, workload          35.05 mW               18.48 mW
plane power, workload              295.7 mW               162.8 mW
top's own cells, power             14.89 mW               14.96 mW
partition setup, hold              +85.5, +8.2 ps         +86.3, +7.3 ps
plane setup at SS (views)          +124.2 ps              +124.5 ps
plane hold at FF (views)           +3.3 ps                +7.1 ps
plane read back from its views     -0.6 ps hold at FF     +7.1 ps hold at FF
flat setup at SS                   +103.5 ps              +106.7 ps
flat hold, SS and FF               +25.0, +7.6 ps         +26.9, +8.8 ps
tap spread, SS and FF              4.1, 4.6 ps            7.7, 6.0 ps
insertion, SS and FF               524.6, 365.0 ps        537.2, 363.5 ps
flat skew, SS and FF               57.6, 22.4 ps          71.3, 30.7 ps
top hold cells                     5,428, 4.91%           7,490, 6.54%
partition hold cells               4.05%                  4.08%
plane hold cells                   4.22%                  4.58%
partition cell area                4,136.4 um2            4,114.4 um2
top cell area                      8,075.6 um2            8,293.5 um2
cells in the final layouts         241,957                241,334
plane wire                         773,752 um             780,787 um
static drop VDD, VSS (top)         1.30%, 1.74%           0.68%, 0.91%
static drop VDD, VSS (partition)   0.61%, 0.58%           0.16%, 0.17%
================================== ====================== ======================

Power by class at the workload, from sign-off's power check at TT (``scripts/power_report.py`` on
the power folders of the same layouts' sign-off in run P21, whose totals equal run 020's; release
1.1 from run P18):

=================================== ============ ============ ============ ============
Class, mW                           Partition    Partition    Plane        Plane
                                    1.1          1.2          1.1          1.2
=================================== ============ ============ ============ ============
clock                               2.83         2.49         3.12         2.97
sequential                          2.20         2.20         4.91         4.91
combinational                       0.85         0.84         6.87         7.09
register files' clock pins          22.87        6.65         n/a          n/a
register files' other pins          0.70         0.70         n/a          n/a
register files' locked figure       5.60         5.60         n/a          n/a
partitions (their own figure)       n/a          n/a          280.8        147.84
total                               35.05        18.48        295.7        162.8
=================================== ============ ============ ============ ============

The plane's clock, sequential and combinational rows are the top's own cells.

The power targets of this release, at least 10% under 1.1 (31.5 mW and 266 mW), are met with 47%
and 45%. The register-file gates of run P19 give nearly all of it. The top's own power and the
clock trees changed little: the top's 8,293.5 um2 of cells are 2.7% over 1.1's, in hold cells that
the clock changes of run P21 could not take back, and its power rose by 0.07 mW.

Not run or open
---------------

* The line rate stays open: 8.163 cycles per line against 8.0 (runs 011, 013 and 017).
* The top's cell area is 2.7% over release 1.1's, and the flat skew at SS rose to 71.3 ps, within
  its 100 ps (run P21).
* ``drc`` judged 281 of the plane's 1,404 windows and 36 of the partition's 100; ``lvs`` is a metal
  trace, since the kit has no LVS deck.
* The release runs overlapped the plane's whole sign-off instead of following ``make signoff``.
* The views, their read-back and the views against flat were made after ``make signoff`` in the same
  clone; they are described in the integration notes.
* Power is judged at TT, the sign-off command's default corner, on the workload without glitches;
  the register files' power rests on their Liberty and the locked figure.
