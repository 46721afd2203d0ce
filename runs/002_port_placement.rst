Run 002: first placement of the partition
==========================================

The flow ran from the first RTL through floorplan, power grid, scan swap, chain stitching and timing-driven
global and detailed placement. Every stage check passed in both modes (no unmatched constraint, no
unconstrained endpoint, register files fixed, inside the die and apart, both supply grids joined). The placed
netlist was proved equal to the RTL with ``scan_en`` held low and the scan outputs left out.

================================= ============ ============
Figure                            place_gp     place_dp
================================= ============ ============
setup WNS, ideal clocks           -1.9 ps      +101.3 ps
setup TNS                         -1.9 ps      0
standard-cell area                not recorded 4,007 um2
utilization (cells, taps, macros) not recorded 55.4%
================================= ============ ============

The one miss after global placement was a flop-to-pin path, ``u_ibuf.xin_ctl[1]`` to ``xin_ctl[1]``. The flop
had been placed far from its pin and drove 18.6 fF through one inverter (the scan flop has only QN)::

     2   18.6  300.0  189.5  189.5 ^ u_ibuf.xin_ctl[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     1    4.3  117.8  134.9  324.4 v _18739_/Y (INVx1_ASAP7_75t_R)
                             -1.9   slack (VIOLATED)

Repair before detailed placement sized that driver and 1,281 other cells and rebuffered 58 nets, for 1% of
area. The worst path left is 21 gates of the egress arbiter (``u_ebuf.list_head`` to ``u_earb.half_source``),
with small loads, so it is set by the RTL and not by placement.

RVT alone meets the clock at this stage, so no LVT or SLVT cells are used (SLVT share 0%). The scan chains
came out as four chains of 1,839 and 1,840 flops, each ended by a lockup latch (DLLx1) at its scan output.

Not checked in this run: hold (no clock tree yet), routing, IR drop and the full sign-off.
