Run P12: the plane's power grid rebuilt for the drop at the partitions and the via rules
======================================================================================

``make chp_plane-gds`` on four threads, on the RTL of the freeze (run 015) and the partition's views
and GDS of run 014, in build folders of their own, from the floorplan of run P10. Five rounds of
trials came first; the last is the layout that the whole sign-off of run P13 judges, and ``make
chp_plane-gds`` at commit 49c76a5 in the project's own build folder rebuilt it.

What run P11 left open
----------------------

Sign-off's drop analysis draws each partition's current (50.1 mA on VDD at 35.1 mW) at the middle of
each of its 19 M5 supply pins, 0.12 um wide and 3.86 ohm/um. With one 1.6 um M8 strap of each net
every 10.8 um over the partition, the nearest crossing of its net lay 2.5 to 2.9 um from that point,
and that stretch of M5 gave 18 of the 22 mV (3.13% on VDD, 3.37% on VSS). The deck failed V6.S.1-2-3
(cuts 34 nm apart against 45 nm) in the rails' stacks to M9 and in the M5 to M8 stacks, and M6.W.2
(the M5 to M8 stacks put an M6 pad 1.6 um tall, against 640 nm).

A resistor model of one partition's pins, stacks, M8 straps and V8 cuts to ideal M9 straps, written
for this study and not part of the project, gave 3.94% and 3.98% for the grid of run P11, against
sign-off's 3.13% and 3.37%. Its figures below are scaled by 0.82 to match; they are estimates, not
sign-off figures.

Trials
------

========================================================== ======================================================
Grid                                                        Result
========================================================== ======================================================
M8 groups of three or four pairs of 0.48 um straps, 0.2 um  routed with 65 and 78 router violations left in the
apart, on 10.8 um; M9 on 10.8 um; rails' stacks two cuts    port-buffer strips; setup -85.6 ps (three pairs: a
at a 78 nm pitch                                            hold buffer of a north link input placed in the south
                                                            strip) and +62.5 ps (four pairs)
the same, checked with the platform's KLayout deck on a     no V6.S.1-2-3 or M6.W.2 marker, but M8.S.8 at every
20 x 20 um clip of ``u_port4``                              0.2 um gap: M8 edges of 1 um or longer stand at least
                                                            1.0 um apart. The estimate was 1.85 to 1.9% for three
                                                            pairs.
M8 groups of 0.6 um straps, 1.0 um apart; M9 on 10.8 um     estimate 2.2 to 2.5%: the current then runs up to
                                                            5.4 um along the narrow M8 to an M9 crossing
the same with M9 on 5.4 um; rails' stacks one cut           estimate 1.3 to 1.7% (two pairs) and 1.25 to 1.6%
                                                            (three pairs); 57 router violations at route and 70
                                                            and 96 after the routed hold repair, all in the
                                                            strips beside the rails' stacks (a VSS pad on M4 at
                                                            x = 467.02 um among the link nets of ``u_port4``)
plus keep-outs that leave the rails' stacks out under one   0 router violations at route; after the routed hold
strap pair in two inside the strips                         repair setup -50.7 ps (three pairs) and -146.8 ps
                                                            (two pairs)
plus repair cells moved to their port's strip before they   setup +51.7 ps at SS, hold +4.6 ps at FF, 0 router
are legalised (kept, three pairs)                           violations
========================================================== ======================================================

The setup losses after the routed hold repair had one cause. Repair puts a hold buffer between a link
input's port buffer and the partition's pin; it then joins the strips' fence, and the legaliser took
it to the nearest site of the fence. For north link inputs that site lay in the south strip::

    lnk6_rx_dat_data[47] (in)       port at y = 262.4 um
    input1201/Y (BUFx2)   50.1 fF   placed at y = 261.1 um
    hold49638/Y (BUFx2)             placed at y = 1.6 um
    hold49639/Y (BUFx2)   34.2 fF   placed at y = 1.6 um
    u_port6/lnk_rx_dat_data[47]     slack -146.8 ps at SS

A cell that joins the strips' fence is now first moved to its port's x in its port's strip.

The grid as kept
----------------

* M9: straps of 1.6 um for each net on a 5.4 um pitch, 1.1 um apart, over the whole L except the
  notch; the rails reach them through stacks one cut wide, and in the strips only under every other
  strap pair.
* M8 over each partition: groups of three pairs of 0.6 um straps, 1.0 um apart, one group every
  10.8 um, centred on the partition. Crossings of each net lie 0.8, 2.4 and 4.0 um from the middle of
  the partition's supply pins, on alternate sides.
* M5 to M8: stacks of V5, V6 and V7 eight cuts tall at a 78 nm pitch, with an M6 pad 0.6 um tall.

The trial layout's stages, at four threads:

====== ========= ========= ========= ========= ==========
Stage  Setup SS  Hold SS   Setup FF  Hold FF   Router
====== ========= ========= ========= ========= ==========
grt    n/a       n/a       n/a       n/a       0 overflow
route  +46.6     +18.0     +319.8    -6.7      0
eco    +51.7     +32.2     +321.9    +4.6      0
====== ========= ========= ========= ========= ==========

M6 under the groups: each crossing's pad is 0.6 um tall, six a group, so about a third of the M6
tracks over a partition meet a pad every 5.4 um, as under the two 1.6 um straps of run P11.
