Run 016: the partition's clock tree, link pins and hold cells, and its whole sign-off
=====================================================================================

``make chp_port-gds chp_port-views`` on eight threads at commit a69b0bd, then the whole sign-off
(``signoff run signoff/chp_port.toml -j 4 --record``) on that layout. Three changes went in at once,
each from a figure of run C03 or of the plane's strips (run P14):

* The clock tree has a BUFx16f root over BUFx6f to BUFx16f levels. The BUFx12 root over BUFx4 and
  BUFx8 levels of run 014 took eight levels and 634 buffers, and put the registers 322 to 346 ps
  behind the pin at placement, which left the plane's insertion at 664.8 ps. The trials are in run
  P14. The tree now has 345 buffers after repair.
* The link pins are spread evenly over their two ranges on the link edge, in the order that the
  pin placer chose and clear of the M5 straps. The pin placer had put 96 of the 182 receive pins
  within 10 um, and the top's strips crowded under the clusters (run P14).
* Hold repair may take the delay cells ``HB1xp67`` to ``HB4xp67``, which the platform's bar on
  ``*xp*`` cells had left out.

Hold cells by class (``scripts/hold_classes.py`` on the final netlist):

============================ ============ ============
Class                        run 014      run 016
============================ ============ ============
scan shift, QN into SI       2,030        1,648
input port into a register   1,209        597
within the partition         307          320
to an output port            5            2
all, cells                   3,551        2,567
all, area                    not counted  167.6 um2
============================ ============ ============

The scan hops are a chain's neighbouring flops, whose clocks come from different leaves of the tree
at FF. The input ports are timed from the mean arrival of the registers with a minimum input delay
of 0, so every input register later than the mean needs its hold cells; the partition's own
registers at the link edge are the latest of its tree.

========================== ============== ============== ==========
Figure                     run 014        run 016        Limit
========================== ============== ============== ==========
setup WNS at SS            +89.5 ps       +85.5 ps       0
hold WNS at FF             +8.3 ps        +8.2 ps        0
cell area                  4,263.9 um2    4,136.4 um2
utilization, placement     not recorded   52.8%          54 +- 4
utilization, final         58.0%          56.7%          54 +- 4
hold cells, share of area  6.90%          4.05%          10%
power                      35.05 mW       35.05 mW
router violations          0              0
verdict                    SIGNOFF PASS   SIGNOFF PASS
========================== ============== ============== ==========

Sign-off's verdict line::

   SIGNOFF PASS chp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. It ran on the testbench as it stood at a69b0bd;
the later change that runs each testbench run in a process of its own changes no run's output.
