Run 001: partition outline from the first synthesis
====================================================

The first full RTL of ``chp_port`` was synthesized at the slow corner with RVT cells only, registers kept by
name, against the functional constraints. It gave 18,449 cells, 7,358 of them flops, and 4,690.7 um2 with the
five register files::

    18449 cells, 7358 of them registers, area 4690.7; the clock of 1176 ps is missed by 46 ps,
    by an estimate of the layout (wires, clock tree, buffers at the ports)

The plan's square of 95 x 95 um assumed 3,500 um2 of cells. The layout starts from a larger netlist, because
every flop becomes a scan flop (SDFHx1 is 0.073 um2 larger than DFFHQNx1) and the taps and endcaps add a
little. The outline was set so that the netlist after the scan swap fills 54% of the core.

===================================== =============
Item                                  Area um2
===================================== =============
standard cells, synthesized           3,360.6
scan flops, 7,358 x 0.073             536.4
taps and endcaps (1,455)              42.4
register files                        1,330.1
total                                 5,269.5
core at 54%                           9,758
===================================== =============

The core is the whole partition, 98.82 um square (366 rows of 0.27 um, 1,830 sites of 0.054 um). The
register-file pairs (67.2 um) stand centred in the edge columns with 15.9 um of logic above and below them.

The synthesis estimate of -46 ps was not acted on. It counts a clock tree at the launching flop and port
buffers, and the first placement (run 002) met the clock with margin.
