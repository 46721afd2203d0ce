Run 005: clock tree, routing and first whole sign-off of the partition
=======================================================================

The partition was taken from detailed placement to GDS with the RTL of commit 7dc7718 and the flow of commit
7533df3: clock tree, repair at the slow and fast corners, global and detailed routing on M2-M5, fill, the ECO
stage (which found nothing to repair and copied the routed layout), the GDS merge and the views. The whole
sign-off then ran on the result.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  clocks       10 of 10 items passed, 723 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  lvs          7 of 7 items passed, 136 s
    FAIL  structure    4 of 6 items passed, 15 s
            fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, ...
            fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": fwd_txn[5], ...
    FAIL  gatesim      0 of 24 items passed, 758 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1.176 ns, cycle 1:
            port 1: FWD or FACK sent without a credit
    SIGNOFF FAIL chp_port (not signed off): 25 passed; failed: gatesim, structure

Every layout and timing check passes. The two failures lie outside the layout. The lockup latches at the scan
outputs need an entry in the sign-off configuration, and the 34 unread input bits are left unread by the RTL.
The gate-level runs fail at the first cycle from every random start, on the synthesized netlist as on the final
one, while the same bench passes on the RTL.

================================ ============ ============ ============
Figure                           Slow (SS)    Typical      Fast (FF)
================================ ============ ============ ============
setup slack                      +89.5 ps     n/a          +211.3 ps
hold slack, both modes           +27.3 ps     +18.9 ps     +8.3 ps
mean clock arrival at registers  307.2 ps     214.3 ps     161.2 ps
================================ ============ ============ ============

Clock skew is 31.0 ps, the registers on port paths lie within 16.4 ps of the mean, and the largest clock slew at
a register is 30.9 ps. Utilization is 58.0%, the static drop 0.61% and the power 35.0 mW.

Pins at the straps
------------------

The first detailed route ended with 93 violations (31 shorts, 29 metal spacing, 33 end-of-line), all between pin
nets and VDD or VSS at the north and south edges. The M5 straps and the via stacks onto the edge rows' rails
reach the die edge, and the pin placer had put M3 and M5 pins beside them::

    violation type: Short
        srcs: net:lnk_rx_dat_ctl[13] net:VSS
        bbox = (1.0560, 0.0000) - (1.0600, 0.0840) on Layer M5

Pin slots within 0.25 um of each strap pair are now excluded on those edges (the exclusions of ``place_pins``
must be given one ``-exclude`` each, and a list in one argument kept only the first). The route then closed
with no violation.

Hold margin
-----------

Before hold repair, at the fast corner, most ends near zero hold slack are scan shifts into SI pins:

========== ======== ======== ======== ========
SI ends    < 0 ps   < 5 ps   < 10 ps  < 15 ps
========== ======== ======== ======== ========
fast       116      439      1,206    2,523
========== ======== ======== ======== ========

The 388 input ports add about 77 ps of hold each at the slow corner, because the input budget counts from the
early arrival at the reference register and the capture register's late arrival lies about 60 ps later under the
5% derates. Repair after the tree gave:

=========== ============= =========== ================ ===========================================
Margin      Hold buffers  Area um2    Fast hold after  Note
=========== ============= =========== ================ ===========================================
15 ps       4,152         340.6       +13.5 ps         repair stopped at its buffer cap (before port buffers)
5 ps        2,945         238.0       +6.9 ps
10 ps       3,167         256.8       +9.8 ps          chosen
=========== ============= =========== ================ ===========================================

The delay cells HB1 to HB4 were tried at 10 ps too. They cut the hold area to 165 um2 but left slew or load violations and
took 25 ps of setup, so they stay barred.

Port reference
--------------

The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they
are read. The routed stages first read them before any parasitics and so picked another register than sign-off
does. Fast-corner hold then read 6.3 ps in the flow. Each stage now times the layout before it reads the
constraints, and the routed flow reads 9.0 ps against sign-off's 8.3 ps.

Stages
------

=========== ============ =========== =========== ============= ===========
Stage       Setup SS     Hold SS     Hold FF     Hold buffers  Area um2
=========== ============ =========== =========== ============= ===========
cts         +82.4 ps     +31.7 ps    +9.8 ps     3,167         4,226.6
grt         +83.0 ps     +36.6 ps    +10.1 ps    3,551         4,263.9
route       +89.5 ps     +31.9 ps    +9.0 ps     3,551         4,263.9
sign-off    +89.5 ps     +27.3 ps    +8.3 ps     3,551         4,263.9
=========== ============ =========== =========== ============= ===========

Global routing ended with no overflow after one extra round, its tightest spot at 115% beside the west register
files' pins. Hold buffers are 6.9% of the cell area. Only RVT cells are used.

Not checked: the ECO stage's repair branch ran only on a trial copy (612 hold buffers, routed clean), since this
layout needed no repair. Timing of paths into the register files rests on their typical view with a doubled
derate, so those slacks are estimates.
