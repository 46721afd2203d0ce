Run C05: own checks and flat timing on the release layouts
==========================================================

Every own check of the checks document ran on the final layouts that ``make chp_port-gds`` and
``make chp_plane-gds`` build at commit 0c3ace3, with the netlists and parasitics that their sign-off
runs wrote (run 018 for the partition, run P15 for the plane), from a clean clone. The flat session
ran twice on those files: first at commit 4d5a5af as it stood, then at commit 49978f9, which joins the
two levels' parasitics at the partition pins (below). The checks were::

    make -k check-flat-timing check-clock-tree
    make -k check-channels check-slvt check-hold-buffers check-scan-shift check-reset-x

Flat timing across both levels
------------------------------

The session links the top's netlist with the partition's in all eight instances, reads the
partition's SPEF into each of them and the top's SPEF with the partitions' nets joined to it, and
times the functional constraints with propagated clocks at SS and at FF, one corner a session.

============================== ============= ============= ==================================================
Class, worst path              SS            FF            Path (the worse corner's)
============================== ============= ============= ==================================================
setup, whole plane             +103.5 ps     +342.1 ps     within ``u_port0``: ``u_sb.merged_head[15]`` to
                                                           ``u_reqq.withheld[4]`` (SS)
setup, top to partition        +189.9 ps     +481.0 ps     ``u_serializer.cmd_req_slot[5]`` to
                                                           ``u_port5/u_pend.req_slot_in[5]`` (SS)
setup, partition to top        +130.4 ps     +386.3 ps     ``u_port5/u_pend.wake_addr[31]`` to
                                                           ``u_serializer.wk_addr_q[31]`` (SS)
setup, partition to partition  +124.5 ps     +342.1 ps     scan hop ``u_port3/scan_lockup_3`` to ``u_port4`` (SS)
setup, within the top          +134.3 ps     +362.4 ps     ``u_csr.count_requests[0]`` to ``[31]`` (SS)
hold, whole plane              +21.1 ps      +5.7 ps
hold, top to partition         +69.3 ps      +5.7 ps       link input ``lnk3_rx_req_data[50]`` to
                                                           ``u_port3/u_rx.request_data_in[50]`` (FF)
hold, partition to top         +126.2 ps     +21.5 ps      ``u_port1/u_ibuf.xin_data[51]`` to
                                                           ``u_xbar.source_data[115]`` (FF)
hold, partition to partition   +712.5 ps     +601.4 ps     scan hops through a falling-edge lockup latch
hold, within a partition       +32.2 ps      +8.2 ps       ``u_port2/u_pend.g_next[57].stored[6]`` to
                                                           ``g_next[56].stored[6]/SI`` (FF)
hold, within the top           +21.1 ps      +8.1 ps       ``u_xbar_sched.accept_pointer[21]`` to
                                                           ``accept_pointer[23]/SI`` (FF)
============================== ============= ============= ==================================================

No path of any class fails at either corner. The worst hold path at FF, from
``build/checks/flat/FF.min.top_to_partition.rpt``: the input is timed from the register named by the
budget's ``-reference_pin`` in ``u_port7``, and arrives through the top's port buffer and delay cells::

     0.00  279.23 v input external delay
     0.62  279.85 v lnk3_rx_req_data[50] (in)
    11.42  291.27 v hold36385/Y (HB1xp67_ASAP7_75t_R)
    20.76  312.03 v input732/Y (HB2xp67_ASAP7_75t_R)
    17.26  329.29 v u_port3/input1326/Y (BUFx2_ASAP7_75t_R)
    46.06  375.35 v u_port3/hold2647/Y (HB4xp67_ASAP7_75t_R)
     0.08  375.43 v u_port3/u_rx.request_data_in[50]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           375.43   data arrival time
     ...
     0.61  357.42 ^ u_port3/u_rx.request_data_in[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    10.00  367.42   clock uncertainty
     2.35  369.77   library hold time
             5.66   slack (MET)

Each partition's worst slack into it and out of it, and its tap arrival, are in the budgets
document (``Each instance at its boundary``).

The parasitics at the partition pins
------------------------------------

The first session, at commit 4d5a5af, failed hold at FF: -3.5 ps on three paths from partitions into
the top, the worst from ``u_port4/u_sb.srsp_state[2]`` to ``u_merge.rs_state_q[14]``. The top's own
timing on the partitions' views read +30.8 ps on the same endpoint. Set side by side, the two reports
part at the partition's output: flat, the pin's buffer ``u_port4/output1710`` drove 0.44 fF with no
wire delay to ``rebuffer7192``; on the views the pin drove 9.24 fF with 6.9 ps of wire and a 37 ps
edge. Each SPEF holds only its own side of a net that crosses a partition's edge, the top's from the
pin to its cells and the partition's from its cells to the pin, and the timer, reading both, found no
network that reaches from the driver to the loads, so it timed all 6,824 such nets with pin
capacitance alone. That made every partition-to-top hold path early (up to 55 ps), every boundary
setup path optimistic, and the partitions' taps early by the wire of their clock ports.

``scripts/stitch_spef.py`` now writes the top's SPEF again with each of those nets joined to the
partition's net of its port (6,824 nets, 6,848 of the 6,888 partition pins; the other 40 have no net
in the top). With it the same path reads +28.9 ps, and the check passes:

================================ =================== ===================
Figure                           without the join    with the join
================================ =================== ===================
hold WNS at FF                   -3.5 ps (3 paths)   +5.7 ps
hold, partition to top, FF       -3.5 ps             +21.5 ps
setup WNS at SS                  +103.5 ps           +103.5 ps
setup, partition to top, SS      +147.5 ps           +130.4 ps
tap spread, SS and FF            19.9 and 16.8 ps    19.5 and 15.8 ps
insertion at SS                  516.3 ps            528.0 ps
================================ =================== ===================

The own checks of runs C01 to C04 read the plane without the join. Their flat hold figures from the
partitions into the top were pessimistic, and their setup and insertion figures optimistic, by
amounts that this run does not measure on those layouts.

The views against flat
----------------------

``make view-flat`` sets the worst hold slack of every top endpoint fed from a partition, as the top's
timer reads it on the partitions' fast views, against the same endpoint's flat slack at FF:

================================================ =================
Figure                                           run C05
================================================ =================
endpoints in both sessions                       4,178
views minus flat, median                         +2.1 ps
views minus flat, most optimistic                +3.7 ps
views minus flat, most pessimistic               -18.4 ps
endpoints where the views are optimistic         2,706, none by more than 5 ps
================================================ =================

So the views are at most 3.7 ps optimistic on hold from the partitions, within the 5.0 ps of hold
margin that the top's repair keeps on them. The most optimistic endpoints are the request arbiter's
entries fed from ``u_reqq.req_opcode[0]``; the lowest flat slack, +21.5 ps, is 1.7 ps under its view.
Run C04 put the views 3.5 ps optimistic by comparing the worst slack of the class; it read the flat
session without the join, and that figure is withdrawn. The link inputs into the partitions are timed from the partitions' mean register arrival
flat and from the top's registers on the views; the top's repair carries that 17.2 ps offset as
margin (run P14), and they stand at +5.7 ps flat.

Other own checks
----------------

=================================== ============= ==========================
Figure                              Limit         Measured
=================================== ============= ==========================
partition utilization (final)       54% +- 4      56.695%
widest channel, 6 channels          12 um         4.00 um, no cells
SLVT share of the plane             35%           0.00% of 247,220 cells
hold buffers, partition             under 10%     4.05% (2,567 buffers)
hold buffers, top                   under 10%     8.98% (10,617 buffers)
hold buffers, plane                 under 10%     5.05%
scan chains, partition              4 chains      4 traced, 6,617 flops
scan chains, plane                  10 chains     10 traced, 8,135 top flops
scan shift, partition               4 chains      4 shift, traced length
scan shift, plane                   10 chains     10 shift, traced length
unknown control outputs after reset none          0 in 300 cycles, 8 forwarded
=================================== ============= ==========================

The plane's trace leaves six flops off the chains, the two stages of each reset synchronizer
(``u_core_rst_sync``, ``u_ahb_rst_sync``, ``u_core_rst_view``), which have an asynchronous clear and
so no scan twin in the kit.

The top's hold cells by class (``scripts/hold_classes.py`` on the final netlist): 6,452 on paths from
the partitions into the top, 2,186 on scan shift into SI, 1,946 on link inputs into the partitions, 24
from the top into a partition, 9 other; 10,617 in all, against 10,324 in run C04, after the ECO's
swap of three slow hold cells (commit 6f6b629) and its further rounds.

Not timed or not run
--------------------

* The flat session times the ``func`` mode at SS and FF only. Shift is timed flat only by sign-off's
  runs of each level, on the views, and the scan shift check simulates it without timing.
* Coupling capacitance is grounded, as the timer does by default; no crosstalk delay is computed.
* The register files have a typical view only; they carry 10% derates.
* 781 drivers have no parasitics in the flat session: the nets without loads, such as unused
  partition outputs and tie cells, which neither level's extraction writes.
* The checks' bad cases ran in CI, not here.
