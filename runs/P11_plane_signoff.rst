Run P11: whole sign-off of the routed plane
===========================================

``signoff run signoff/chp_plane.toml -j 4 --out build/signoff/chp_plane``, run from a clean export of
commit 5dc7a5a, on the final layout of run P10 (commit ffcb37f) and the partition's views and GDS of
run 014. The partition's own sign-off run that the ``levels`` check reads is the clean-export run of
014, which ended in SIGNOFF PASS.

Verdicts, as the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    FAIL  ir           0 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  routing      5 of 12 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 5 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        3 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL chp_plane (not signed off): 25 passed; failed: routing, ir, drc, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

Against run P09, every configuration fault is gone: the synthesis netlist is named, the AHB-Lite
handshake has its crossings, the two lockup latches and three unread address and transfer bits stand
under ``[[allow]]``, and the power check counts each partition with the 35.1 mW of its own run in
place of the register files' figures. The layout faults of P09 were closed in run P10: the router
leaves no violation, no net is open or shorted, the placement check runs, and hold is met at every
corner (+3.7 ps at FF, +17.6 ps at TT, +28.5 ps at SS) with setup at +26.7 ps at SS. Every own check
of run C02 read this run's netlist and parasitics.

Routing
-------

The run read the partition's abstract as written then, whose obstructions cover every pin, and its
routing check failed on 6,911 markers, each a top wire at a partition pin. The partition's views now
carry the ways to their pins themselves (the plane had routed against a copy with those ways), and the
routing check, run alone on the same final layout with the new abstract, passes::

    signoff run signoff/chp_plane.toml --only routing -j 2 -D layout=build/snap_r --out build/signoff/plane.route
    FAIL  routing      6 of 7 items passed, 610 s
            fail pending/rules: nothing fails under the pending row chp_plane:routing:rules: remove the row

The row has been removed since.

IR drop
-------

With the partitions' own power in the figure, the static drop misses the top's 2% at the partitions'
supply pins::

    FAIL  ir           0 of 2 items passed, 4457 s
            fail drop/VDD: 3.1329 % (at most 2), 21.9 mV at u_port4 (462.866, 50.93)
            fail drop/VSS: 3.3711 % (at most 2), 23.6 mV at u_port3 (360.033, 51.569)

The earlier estimates of 0.6 to 0.8% (run P01) left the partitions' current out. The top's grid
reaches each partition only through M8 straps over it, joined down to the partition's M5 straps and
up to the M9 straps that carry the supply.

The voltage and current files of the check show where the drop builds up. The check feeds each
partition's whole current (50.1 mA for the VDD of u_port4) into one node at the middle of each of its
19 M5 pin straps, which it reaches along the 0.12 um strap from the nearest M8 crossings. At u_port4
the nearest crossing lies 2.46 um away and carries 1.92 mA, and M5 at that width is 3.86 ohm/um, so
that one link gives 18.2 of the 21.9 mV. The V5 to V7 stack, the M8 strap and the M8 to M9 cuts give
the other 3 to 4 mV, and the M9 straps, which the check takes as ideal sources, give none. VSS at
u_port3 is alike (2.94 um at 1.80 mA). The drop is therefore set by the M8 pitch over the partitions,
10.8 um for each net.

Copies of the check's own scripts, with the grid regenerated on this layout, reproduce 3.13% for the
grid as built, and give these estimates, which are not sign-off figures:

====================================== ========== ==========
M8 over the partitions, each net       VDD        VSS
====================================== ========== ==========
1.6 um at 10.8 um (as built)           3.13%      3.37%
1.6 um at 5.4 um                       2.03%      not run
0.8 um at 3.6 um                       1.20%      1.68%
0.8 um at 2.7 um                       1.43%      0.85%
====================================== ========== ==========

A rebuild with 0.8 um straps at 2.7 um, in a build folder of its own, kept the drop of the estimate
but lost setup (-104.0 ps at SS after the routed rounds of hold repair, against +57.6 ps at its route
stage) and left one M3 short beside port 5's pins, so it was not kept. That grid change is open, as is
a -cut_pitch on the M5 to M8 connection, which the next section calls for.

DRC
---

The deck ran on 281 of the die's 1,404 windows, as the command draws them, and two rules fail on the
power grid's via stacks::

    FAIL  drc          3 of 5 items passed, 8892 s
            fail rule/M6.W.2: 413 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V6.S.1-2-3: 26674 of 'Min. spacing between V6 : 45nm' ...
            note: 185552 markers lie in 15 rules that stock blocks break too, and are not judged

The stacks from the rails to M9 (11,002) and from the partitions' M5 straps to M8 (2,736) carry V6
cuts 34 nm apart. The latter also put an M6 pad as tall as the M8 strap (1.6 um) at each crossing,
over M6's limit of 640 nm. Both connections need a cut pitch and pad that the deck accepts, which
moves the grid and so every stage after it.

Not run or not judged
---------------------

``record`` stopped because ``runs/signoff.csv`` has no row for the plane yet. Its figures are to be
recorded with the first whole run that passes routing, ir and drc. ``goals`` is open on the line rate
alone (runs 011 and 013). The run's figures: setup +26.7 ps and hold +3.7 ps, power 297.7 mW at the
workload with the partitions' own figures, 42,132 timed endpoints, top cell area 8,556.3 um2 and
signal wire 917,200 um.

The partitions are timed by their views, not flat; run C02 reads both levels flat. ASAP7 has no LVS
deck, so lvs traced the metal to the cells' and the partitions' pins without device extraction, and it
did not look inside the partitions. Antenna rules do not exist for the kit.
