Integration notes
=================

``chp_plane`` is one coherence plane, placed four times on the chip, once
per address slice. Each plane is an L-shaped block of about 495 x 225 um
around the chip's service controller, which fills its northeast notch.
Eight socket link layers abut it, five along its south edge and three
along the north edge of its west leg, and the service controller reaches
its register port, clock, reset and test pins across the notch. The ports
and registers are specified in the interface document. The floorplan is
in the plane specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Pins
     - Side
     - Notes
   * - ``lnk0_*`` to ``lnk4_*``
     - south edge
     - within the span of partitions 0 to 4, west to east
   * - ``lnk5_*`` to ``lnk7_*``
     - north edge of the west leg
     - within the span of partitions 5 to 7, west to east
   * - ``core_clk``
     - notch, south edge
     - at its west end, nearest the clock tree's trunk
   * - ``core_rst_n``, ``ahb_clk``, ``ahb_rst_n``, ``ahb_*``, ``irq``
     - notch, south edge
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - notch, south edge
     -
   * - supplies
     - M9 straps over the whole L except the notch, 1.6 um wide, one of
       each net every 5.4 um
     - bump plan to come

Signal pins are on M5 and M7, and no pin or strap lies inside the notch.
Every top port has a buffer in the strip along its edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.176 ns
     - all link ports and the core logic
   * - ``ahb_clk``
     - 4.0 ns
     - the AHB-Lite port, asynchronous to ``core_clk``
   * - both, in ``shift``
     - 10.0 ns
     - scan shift

The link and AHB port budgets count from the mean clock arrival at the
plane's port registers, which is planned at about 550 ps after
``core_clk`` at the pin. The chip's clock tree must deliver the link
layers' clock at that mean arrival, and the measured figure comes with
the timing views. The link layer may use 420 ps of each cycle outside the
plane, on inputs and on outputs. The AHB-Lite bus may use 1.6 ns. Minimum
delays are 0 ps, so inputs must hold until the mean arrival and outputs
can change right after it.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1). ``test_mode`` holds the clock gates open and the reset
synchronizers released, so the resets have no effect in test mode and the
state is loaded by scan.

Resets
------

``core_rst_n`` and ``ahb_rst_n`` are active low. Each is asserted
asynchronously at its synchronizer in the top and released synchronously,
so the chip can drive them from any source. The plane distributes the core
reset through registered stages, so the top and all eight partitions
enter and leave reset on the same edge, and all eight ``lnk<k>_ready``
outputs rise in the same cycle. No ordering between the two resets is
needed, and each can be asserted alone.

While the core domain is in reset every AHB access ends with ERROR. An
AHB reset alone leaves the core running with its register values. After
``ahb_rst_n`` rises, the AHB master must keep the bus idle for four
``ahb_clk`` cycles, since the port ignores transfers until its own
synchronizer has released it.

Link-layer obligations
----------------------

The plane relies on these rules, which it does not check.

* Credits are per channel and direction. A one-cycle credit pulse returns
  one credit, and a message spends one, or one per beat on the data
  channel.
* While ``lnk<k>_ready`` is 0 the link layer clears its credit counts, and
  it ignores the port's outputs. When ready rises, the port returns its
  full receive capacity (16 requests, 8 responses, 256 data beats), and the
  link layer returns its own credits to the port.
* On any low on ready the link layer abandons every outstanding request,
  snoop and partly sent line, and sends nothing belonging to them
  afterwards.
* A line is sent as eight beats on consecutive cycles, critical half
  first, and is started only with at least 8 data credits.
* Every FWD gets exactly one snoop response, with its transaction number.
* Writeback data is sent only after the WB's FACK has arrived. The home
  socket answers the FWD of a WB only after it has received the whole
  line. A writer that lost ownership before its WB's FACK sends the line
  with the cancel bit set, and the home discards such a line.
* A requester resolves memory data and copyback data for one read with the
  merged response's data-sender mask.

Power
-----

The plane has one supply pair (``VDD`` and ``VSS``) at 0.7 V nominal,
timed at 0.63 V for the slow corner. Its static drop is held within 3% per
rail from the bumps, of which the plane's top level takes 2.0% and each
partition 1.0%. The register files are counted at 1.2 mW per 128x64 and
0.8 mW per 64x64, 44.8 mW per plane. The bump plan is to come, and the
logic's power will come from the workload run's activity.

Views
-----

The Makefile builds the hand-off views from the signed-off layouts. All are
planned.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - View
     - Content
     - Status
   * - GDS
     - the plane with its eight partitions merged
     - planned
   * - LEF
     - outline with the notch, pins, blockages over the notch
     - planned
   * - Liberty
     - timing views at SS, FF and TT
     - planned
   * - netlist
     - Verilog of the plane and of the partition
     - planned
   * - SPEF
     - parasitics of each level
     - planned
   * - SDC
     - constraints for ``func`` and ``shift``
     - planned
