Run 021: four RTL repairs at the AHB-Lite and link ports, laid out anew
=======================================================================

Four defects, each reached from the plane's ports with inputs that the interface document and the
AMBA 3 AHB-Lite Protocol Specification allow, were repaired in the RTL. Each repair has a test in the
project's testbench that fails on the RTL before it and passes after it; the test and the repair are
separate commits, so the failure can be reproduced at the test's commit. The repaired RTL was then laid
out by the flow from synthesis on, at both levels, and signed off. No ECO of the release 1.2 layout was
made, so no ECO script or patch was written for it.

The flow is the one of the commits after release 1.2, which also adds spare-cell groups at both levels
(about 2% of the cell area) and balances the top's nine ``core_clk`` scan chains with the partitions'
chains. Both are part of every layout from now on, and the figures below include them.

The repairs
-----------

============================================ ========== ========== ==========================================
Defect                                       Test       Repair     Before the repair (``make bench-one``)
============================================ ========== ========== ==========================================
``ahb_hreadyout`` low while the bus side is  f0d3f85    3fa8c3c    ``ahb``: 89 checks fail, such as
in reset (AHB-Lite 7.1.2)                                          ``AHB: hreadyout 0 while ahb_rst_n is low``
A write cut by an AHB reset leaves the       8879dec    0bc24ca    ``ahb``: 18 checks fail, such as
undriven ``ahb_hwdata`` in the register                            ``register 0x008 reads 0x6962b47b after a
                                                                   write of 0xd0664e06 over 0x2691bff8``
A snoop response before its FWD reaches the  c7a6d26    f7ab267    ``errors``: 5 checks fail, such as
socket (or on that edge) is merged                                 ``merged response 1, state O, mask 0x10,
                                                                   expected I with bit 4 clear``
A queued second half is passed by more than  3f337a6,   7815a20    ``full`` 1,370, ``core_reset`` 7 and
``LIMIT`` critical halves                    0145cb9               ``writeback`` 33 checks fail, such as
                                                                   ``second half of line 1->5 ... passed by
                                                                   3 critical halves, LIMIT 2``
============================================ ========== ========== ==========================================

* ``hreadyout`` was ``ready_out && rst_n``, and the bus side takes the AHB reset only on the third
  ``ahb_clk`` edge after ``ahb_rst_n`` falls. The gate is gone, and the ready flop and the handshake
  request now take the AHB synchronizer's second stage (``rst_early_n``, asserted with ``ahb_rst_n`` and
  released synchronously, held off in ``test_mode``) as an asynchronous set and clear. With the gate
  alone removed, a reset that cut an access in its wait states still held ``hreadyout`` low for up to
  two edges (14 checks failed), so the flop is set at once.
* The same early clear drops the request as soon as ``ahb_rst_n`` falls and keeps it down until the
  bus side leaves reset, so write data captured after the fall never reaches the core. The two flops
  have no scan twin and stay off the chains, like the synchronizer's own; the top now has 8 flops
  without scan.
* The snoop board set an entry's ``waiting`` bit from the transmit take, one edge before the socket
  samples the FWD. It is now set two cycles later through two registers (12 flops a port). The
  reference model also took a response on the FWD's own edge and was repaired with it.
* The egress arbiter cleared a source's pass count whenever one of its second halves started. The count
  now clears only while the source has no complete second half with its critical half sent, so it
  bounds every queued second half of the source. No flop was added.
* The reference model's check of that bound counts every complete second half again, not only the
  oldest of each source, and the 12-cycle grace after a half became the oldest is gone (3f337a6). The
  12-cycle estimate of when a line is complete in the egress buffer stays, as does the rule that
  raises no failure within 64 cycles of a ``LIMIT`` write.

After the repairs ``make bench`` passes every run; the latencies (8 and 6 cycles), 1.000 cycles per
request, 8.163 cycles per line and 1.237 cycles per request in ``slow_socket`` are unchanged. Sign-off's
testbench checks give the figures of release 1.2 at both levels: plane 99.4% lines, 99.0% branches,
mutants 27 of 30 and 19 of 20; partition 100%, 99.6%, 28 of 30 and 17 of 20.

The layout
----------

The partition and the plane were built by ``make chp_port-gds chp_port-views`` and ``make chp_plane-gds``
from commit 27f9baa with a clean ``build/``. The H-tree was trimmed on sign-off's parasitics of that
plane (tap spread 16.5 ps before, 7.7 ps after), the plane was rebuilt from its ECO stage with the trim,
and the trim chosen again on the new layout named the same nine stages (in another order) and rebuilt
the same final DEF, sha256 ``2448fbbc...``: the trim's fixed point, committed as fb73e2b. The partition's
final DEF is the one its sign-off read. The partition's whole sign-off ran with ``--record``, and the
plane's with ``--record`` on lock, design, bench, size, placement, routing, parasitics, slack, power,
constrained, exceptions and sdc; a second plane run passed structure, equiv, crossings and rtl.

================================ ====================== ======================
Figure                           release 1.2 (020, C07) repaired RTL (021)
================================ ====================== ======================
partition, whole sign-off        SIGNOFF PASS           SIGNOFF PASS, 28 passed
partition setup, hold            +86.3, +7.3 ps         +85.5, +7.0 ps
partition cell area              4,114.4 um2            4,220.0 um2
partition synthesized cells      17,592                 17,819
partition power at the workload  18.48 mW               18.59 mW
partition static drop, VDD, VSS  0.16, 0.17%            0.17, 0.17%
plane setup SS, hold FF          +124.5, +7.1 ps        +57.5, +7.2 ps
plane cell area (top)            8,293.5 um2            8,191.5 um2
top hold cells                   7,490 (6.54%)          5,009 (4.08%)
plane power at the workload      162.8 mW               163.6 mW
flat ``func`` setup SS           +106.7 ps              +58.1 ps
flat hold SS, FF                 +26.9, +8.8 ps         +29.2, +7.0 ps
flat ``shift`` setup SS          +874.6 ps              +851.6 ps
tap spread SS, FF                7.7, 6.0 ps            4.4, 7.7 ps
insertion SS, FF                 537.2, 363.5 ps        534.9, 359.6 ps
flat skew SS, FF                 71.3, 30.7 ps          62.3, 30.0 ps
cells in the final layouts       241,334                249,279
================================ ====================== ======================

The own checks (``make -k checks``) all passed on this build; their figures are in the table. The plane's
worst setup path at SS is now a partition-to-partition scan hop in ``func`` (``u_port1/scan_out[0]`` to
``u_port3/scan_in[3]`` on the balanced chains), a falling-edge half-cycle path held by ``scan_en`` and
``test_mode`` in that mode; before the balanced chains the worst was a register path with +124.5 ps. The
flow's setup repair at the clock and global-route stages keeps a 55 ps margin for it (c4403b0).

Spares: 55 groups of 15 cells in each partition (825 cells, 85.0 um2, 2.21% of the cell area) and 109
groups in the top (1,635 cells, 168.5 um2, 2.21%), 33 of them within 20 um of the register block and 21
of the serializer. Placed utilization of the partition is 52.88% without and 53.75% with spares.
Placed cells without taps: 8 x 20,608 + 55,664 = 220,528, of which 212,293 without spares. Scan:
each partition has four chains, 6,629 scan flops; the top's nine ``core_clk`` chains hold 6,786 or
6,787 flops each, and chain 9 the rest.

What was not done or is weak
----------------------------

* The fourth defect's input as stated (``LIMIT`` 1, reset weights) passes on the RTL before the repair in
  this testbench. The new phase of ``writeback`` fails before the repair only at ``LIMIT`` 2 with a
  weight of 2, and the restored check fails in ``full`` and ``core_reset`` at ``LIMIT`` 4. By reasoning,
  at ``LIMIT`` 1 the critical half that makes a younger second half eligible also starves the older one;
  this was not proved.
* The repaired arbiter can serve a source's second halves earlier than an exact count per half would,
  which the interface document leaves free.
* The ``ahb`` run's core reset pulses start 0.1 ns after the falling ``ahb_clk`` edge (238b258): in
  sign-off's netlist simulation of the RTL, a 0.5 ns pulse in the time step of that edge was missed by
  the simulator, though not in the RTL simulation.
* If an AHB reset cuts an ERROR response, ``hresp`` can stay 1 for up to two edges of the reset.
* The surviving mutants' combined build in the verification document was made on an older RTL and was
  not repeated. No gate-level simulation beyond sign-off's own was run.
