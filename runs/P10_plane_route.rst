Run P10: the plane routed clean, with hold met at the link inputs
=================================================================

``make chp_plane-gds`` on four threads at commit 0e913fe, on the partition's views and GDS of 22:50
(``build/chp_port``), and again from the clock tree on at ffcb37f, whose changes are comments only and
which wrote the same DEF (sha256 04a80bee...), followed by ``signoff run signoff/chp_plane.toml --only
slack,electrical,routing,parasitics,placement -j 4 --out build/signoff/plane.rx``. Three trial runs
in build folders of their own came first, each from synthesis to GDS in 13 to 25 minutes.

Router violations
-----------------

Of the 1,184 violations that run P08 left, 480 were M5 spacing faults at the north partitions'
crossbar edge, all 0.048 um from the abstract's obstruction. An obstruction counts as wide metal, and
M5 keeps 0.072 um from wide metal, so the ways that the plane's copy of the abstract cuts to each M5
pin are now that wide.

Most of the rest lay in the strips, at the partitions' densest link pins (x = 46 to 52 um and 88 to
94 um of the partition), where the router reported more nets than tracks::

    65 at ( 253.47 260.67 ) - ( 255.16 262.06 ): more nets than tracks

The picture of that spot showed the strip's six rows full and, above the partition, a column of M6
and M7 wires that ran from the strip into the band and back. Hold repair had put the buffers of 3,097
link paths in the band, since a repair's new cell joins no group and the strips' fence is exclusive,
so such a bit ran from its port buffer across the partition and back to the partition's link pin. After
each repair the cells on a link path now join the strips' fence before the cells are placed again.

The first trial (hold still repaired with 10 ps of margin after the tree) left 51 violations, all in
the strips. Without hold repair after the tree the second trial routed to 0, and so did every run
since.

Placement check
---------------

OpenROAD's check_placement, run alone on the final DEF, stopped as it had in sign-off::

    RESULT 1 vector::_M_range_check: __n (which is 376) >= this->size() (which is 236)

The floorplan had 233 rows, in the band and the strips only, with no row at the heights of the
partitions. With a row at each missing height, even one site wide, the check ran and found nothing.
The grid stage now lays a row across the core at every height without one and puts a placement
blockage on it, so the partitions stand over rows as in the stock flow. The rows come after the power
grid, which would otherwise lay rails along them, and no filler or cell lands in them. Sign-off's
placement check now passes (legal, placed, inside and taps).

Hold at the link inputs
-----------------------

The flow's table of corners had read +6.2 ps of hold at the fast corner, while its own hold report
of the same layout had ::

    Startpoint: lnk6_rx_dat_data[10] (input port clocked by core_clk)
    Endpoint: u_port6 (rising edge-triggered flip-flop clocked by core_clk)
                                 -17.6   slack (VIOLATED)

within 0.6 ps of sign-off's -17.0 ps. The table took the first path group that the report listed,
which is ``ahb_clk``, so every hold figure of runs P08 and P09 from the flow is that clock's. The
plane's stages now also write ``STAGE.slacks.rpt``, the worst setup and hold over every group at
each corner.

The miss itself came from timing the clock on estimates that the routed tree does not keep. After
the tree, the placement's estimates had the top's registers 8 ps after the partitions' at the fast
corner, where the routed tree has them 9 ps before, and hold repair there took 9,800 buffers. On global
routes the taps spread over 36 to 61 ps, against 11 to 23 ps routed, because the south branches of
the H-tree ran 12 rows from the band's edge, along the partitions' crossbar edge, where global
routing sent some hops twice their length round the buses. So:

- no hold repair after the tree, setup only;
- the H-tree's hops keep 40 rows (10.8 um) off the band's edges, which brought the taps on global
  routes to a spread of 22.2 and 14.1 ps;
- hold is repaired without margin on global routes, as before;
- the final stage repairs hold on the extracted wires with a margin of 5 ps, routes the changes and
  extracts again, in rounds until hold is met. One round moved a port buffer in the strip to make room
  and took ``lnk5_rx_req_data[16]`` from +5.3 to -9.7 ps, which the second round mended::

      eco: round 1 leaves hold at -9.7 ps
      eco: round 2 leaves hold at 5.1 ps

The second round's route left one short beside port 5's pins, and a further call of the router,
which goes on from its wires, closed it.

Sign-off's timing agrees, as its lines show::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        39 of 41 items passed
            fail pending/hold/func/FF: nothing fails under the pending row chp_plane:slack:hold/func/FF: remove the row
            fail pending/output_setup/shift/SS: nothing fails under the pending row chp_plane:slack:output_setup/shift/SS: remove the row

Hold is +3.7 ps at FF (``lnk7_rx_req_valid`` into u_port7), +17.6 ps at TT and +28.5 ps at SS. The
scan outputs, now counted from the falling edge in shift mode, meet setup there. Parasitics and the
placement check pass as well, but for their pending rows.

Results
-------

============================================ ================== ==================
Figure                                       P09 (before)       P10 (after)
============================================ ================== ==================
router violations (the router's own count)   1,184              0
open nets                                    1 (net3911)        0
sign-off placement, legal                    no verdict         pass
setup, func SS (sign-off)                    +45.9 ps           +26.7 ps
hold, func FF (sign-off)                     -17.0 ps, 165 ends +3.7 ps
hold, func TT (sign-off)                     -7.7 ps, 60 ends   +17.6 ps
scan_out setup, shift SS (sign-off)          -431 ps            pass
tap spread routed, SS / FF                   22.8 / 16.2 ps     14.5 / 9.7 ps
hold buffers, share of the top's cell area   13,337, 13.7%      9,771, 9.2%
top's cell area                              7,901.0 um2        8,556.3 um2
============================================ ================== ==================

The trial runs, on the same RTL and partition views:

============================================ ========== ========== ========== ==========
Figure                                       hold after no hold    H-tree off final
                                             the tree   after tree band edges (P10)
============================================ ========== ========== ========== ==========
router violations after routing              51         0          0          0
routed hold FF before the final stage        -11.3 ps   -9.3 ps    -10.0 ps   -10.0 ps
taps on global routes, SS                    60.7 ps    50.8 ps    22.2 ps    22.2 ps
taps routed, SS / FF                         17.6/11.2  18.3/11.5  14.5/9.7   14.5/9.7
hold buffers after global routing            12,494     8,424      8,515      8,515
final setup SS / hold FF (flow)              not ended  +29.0/+3.2 +63.1/-9.7 +33.5/+5.1
============================================ ========== ========== ========== ==========

The first trial's final stage was stopped with 560 violations left after seven iterations. The
second trial's layout went to sign-off: setup +63.8 ps at SS, hold +2.8 ps at FF and +16.7 ps at TT,
and slack, electrical, parasitics and placement passed. The hold buffers on the link inputs cost
their setup: the worst setup at SS is now a link input into u_port6, at +33.5 ps in the flow and
+26.7 ps in sign-off.

Not closed
----------

Sign-off's routing check reads the partition's own abstract, whose obstructions on M1 to M5 cover
every pin and reach 0.023 um past the outline. Every wire that reaches a partition pin therefore
meets the partition's obstruction, whatever the top does. On the final layout all 6,911 of its markers
are of that kind, and none lies between two of the top's nets::

    fail rules/Short/M3: 3944 in .../routing/violations.txt: _08142_ and inst:u_port0 at 49.761 100.992 um, ...
    fail rules/Short/M5: 2521 in .../routing/violations.txt: _00697_ and inst:u_port2 at 250.860 100.991 um, ...
    fail rules/Metal_Spacing/M5: 292 ...
    pass opens 0 of 69422 signal nets open
    pass shorts 0 shorts

Judged against a copy of the views whose abstract is the plane's own, with a way to each pin
(``-D layout=`` a folder with that copy as ``chp_port/views/chp_port.lef``), the final layout passed
that check with 0 rule violations, 0 shorts and 0 opens, as the second trial's had. The partition's
abstract needs those ways before the check can pass on the real views.

Sign-off's lvs, run alone on the final GDS (``--only lvs --out build/signoff/plane.lvs``), finds no
short and no open, where P09 had 104 shorts and 161 opens; it traces the metal to the cells' and the
partitions' pins, since ASAP7 has no LVS deck.

Not run here: drc, antenna, power, ir and the rest of a whole sign-off. The strips stay full at the
partitions' densest pins, and the hold buffers there are what a routed round moves about.
