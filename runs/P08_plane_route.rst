Run P08: scan at the top and the plane's global route
=====================================================

``make chp_plane-grt`` on four threads, RTL of the working tree. The top's 8,003 flops become scan flops
after the floorplan. After global placement they are stitched by location into chain 8 (7,914 flops of
``core_clk``) and chain 9 (89 flops of ``ahb_clk``), each in strips of 20 um, west to east, with a
lockup latch of its own clock before the scan output and a buffer at each scan port. The six flops with
asynchronous reset in the reset synchronizers have no scan twin and stay off the chains. The flow leaves
``scan_en`` and ``test_mode`` free, so that the chains' shift paths get hold repair; sign-off's modes hold
them by case analysis. ``scan_en`` gets its buffer tree from the placement's repair.

Global routing
--------------

The placed plane had never been routed. The router first refused the link pins, since the partition's M3
pins stand closer than the M5 tracks and 576 pairs of ports had snapped to one track (GRT-0080). Each pin
now takes the nearest free track. The route then overflowed everywhere in the band::

    M2              712843        935428          131.22%            122 /  0 / 540913
    [WARNING GRT-1285] 9131 nets must cross the edge of the area from (310.6, 100.3) to (384.8, 131.7) um,
    but at these settings the router counts 4418 tracks across it

The picture and a count by name showed why. The centre fence held only the named cells of the serializer,
arbiter, merge unit, scheduler and register file, which are their registers, while flat synthesis leaves
their logic unnamed. Exclusive as it is, the fence kept that logic out, and 21,000 of its cells went to
the free band under the notch, from where their nets had to come back west. The fence now takes in every
cell in the fan-in of its members, back to registers, ports and other fences (28,450 cells in place of
6,000). The band also grew, as the band's horizontal tracks bind.

================================== ============ ============ ============ ============ ============
Run (band, centre fence)           30, regs     45, regs     45, logic    50, logic    60, logic
================================== ============ ============ ============ ============ ============
M2 usage                           131.2%       56.9%        36.8%        33.2%        26.6%
total overflow                     1,001,247    390,923      39,791       7,412        98 to 2,281
worst crossing (nets / tracks)     9,131/4,418  10,419/8,430 3,866/3,688  3,487/4,111  none named
setup WNS after the tree           -253.5 ps    -263.3 ps    -124.7 ps    +3.7 ps      -147 to +72 ps
hold buffers                       12,138       11,073       12,684       10,474       9,666 to 11,089
================================== ============ ============ ============ ============ ============

A lower density of the centre fence (0.3) spread its logic and doubled the overflow again (620,055,
WNS -448.6 ps). The RTL of the working tree changed between runs, which moves the setup figures.

Detailed routing
----------------

With the 60 um band and the fence holding its logic, a global route with 1,534 overflowing edges went
on to detailed routing, which left 102,430 violations. The picture showed why: the fence packed its
cells while the cells tied to them piled up against its edges, and the rest of the band stayed almost
empty. Without the centre fence the band fills evenly and the global route leaves 2 edges.

============================================= ============ ============ ============ ============
Detailed routing                              fence        no fence     abstract     two-cut stacks
============================================= ============ ============ ============ ============
global overflow (gcell edges)                 1,534        1            2            2
violations left                               102,430      10,183       1,462        560
shorts against a partition                    4,583        4,583        0            0
hold buffers                                  10,445       5,966        7,863        6,425
============================================= ============ ============ ============ ============

Two causes remained after the fence. The partition's abstract covers every signal pin with its
obstructions, which reach 0.023 um past the outline, so each wire into a pin shorted against the
partition; the top now reads a copy with a way cut into each signal pin, as deep as the pin. The
mirrored partitions had no access point at all (DRT-0073, 1,479 pins) until the north row rose 0.030
um, onto the tracks of the partition's own M4 grid. The rails' via stacks to M9 were as wide as the
1.6 um straps, which put a pad on M3 to M8 at every rail and closed the strap's column to routing
every 5.4 um; two cuts wide, they leave 560 violations, end-of-line rules on M2 and M4 for the most
part, beside the remaining stacks and in the port strips. The router does not close them.

Routing then went on with the tree of P07's later changes and with hold repair at global route, which
a routed fast-corner miss of 2.5 ps asked for. Routed and extracted, at the final stage::

    [WARNING DRT-9910] 1184 violations are left after 5 rounds; this layout does not close.
    slow   taps 9  277.1 to 300.0 ps  spread 22.8 ps  target 20.0 ps
    fast   taps 9  196.8 to 213.0 ps  spread 16.2 ps  target 20.0 ps
    worst slack max 42.8
    slow   hold   27.0
    fast   hold   6.2

======================================== =============== =============== ===============
Hold at global route                     none            10 ps margin    no margin
======================================== =============== =============== ===============
hold buffers (share of the top's area)   10,082 (10.5%)  14,095 (14.5%)  13,337 (13.7%)
routed hold WNS fast                     -2.5 ps         +7.5 ps         +6.2 ps
router violations left                   673             1,397           1,184
routed tap spread slow                   19.0 ps         19.9 ps         22.8 ps
======================================== =============== =============== ===============

The flow keeps the last column: hold met at both corners, at a hold-buffer share over the 10% target.
Of the 1,184 violations, 503 are metal spacing, 261 end-of-line keep-out, 212 shorts, 104 end-of-line
spacing and 60 cut spacing, in the band and the port strips. The router does not close them.

Not closed: the router violations, the routed tap spread, the hold-buffer share and the fast-corner hold
margin (6.2 ps against 10). The sign-off run is in P09.
