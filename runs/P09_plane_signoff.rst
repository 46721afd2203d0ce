Run P09: first whole sign-off of the routed plane
=================================================

``signoff run signoff/chp_plane.toml -j 4 --out build/signoff/chp_plane`` on the final stage of P08
(commit 95e115f, the RTL of the working tree, the partition's views and GDS of 15:46). The partition
is read by its Liberty views, LEF and GDS, not flat.

Verdicts, as the run printed them::

    ERROR size         0 of 1 items passed
    ERROR equiv        0 of 1 items passed
    FAIL  structure    4 of 6 items passed
    ERROR placement    3 of 4 items passed
    PASS  design       14 of 14 items passed
    FAIL  lvs          5 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  crossings    2 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        16 of 16 items passed
    FAIL  parasitics   0 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        32 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    ERROR gatesim      12 of 13 items passed
    FAIL  routing      3 of 37 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

Causes
------

Layout. The router's 1,184 violations fail ``routing`` (34 rule items, and one open net, net3911,
whose M1 pin access never reached its load), ``parasitics`` (the same net) and the shorts of ``lvs``
(104 nets). The other 161 opens of ``lvs`` are the partitions' unread inputs (``fwd_txn[5]``,
``xout_ctl[12]`` to ``[14]`` and others), which the top drives but whose pins have no shape in the
partition's GDS. ``placement`` gave no verdict: OpenROAD's check_placement stops with a vector range
error on this floorplan, whose rows exist only in the band and the link strips, also on the stage
before the tree; the layout tool's own check passes.

Timing. Setup is met in the functional mode at every corner. Hold misses at the partitions' link
inputs, by 17 ps at FF on 165 ends (``lnk6_rx_dat_data[10]`` into ``u_port6``), since the port budgets
count from the top's registers' mean and the partitions' registers are clocked 10 to 40 ps later;
the flow's own timing had 6.2 ps there. In shift mode the scan outputs miss setup by 431 ps at SS:
the shift constraints count ``scan_out`` from the rising edge, while every chain ends on a lockup
latch that opens on the falling edge, as the functional constraints already say. ``crossings`` takes
the scan inputs for asynchronous, since the functional constraints leave them no setup check, and
finds the AHB-Lite handshake without an entry.

Configuration. ``size``, ``equiv`` and ``gatesim`` read ``build/chp_plane/synth/chp_plane.v``,
which synthesis does not write (it writes ``build/chp_plane/synth.v``). ``power`` and ``ir`` stop at
``macro_mw`` for the register files, which are inside the partition and no macro of the top.
``structure`` wants the two lockup latches and three unread AHB-Lite address and transfer bits under
``[[allow]]``.

Not finished when this record was written: drc and mutants.
