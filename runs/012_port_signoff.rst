Run 012: whole sign-off of the partition
========================================

The sign-off command ran on the routed partition of run 005 (RTL of commit 7dc7718, which is still the partition's
RTL), with the testbench of commit 9d9a8ee, the structure entries for the lockup latches and the unread reserved
inputs, and the flow of run 005::

    signoff run signoff/chp_port.toml -j 6 --record --out build/signoff/chp_port

Every check passed. The verdict line still read FAIL, for one reason only::

    FAIL  gatesim      24 of 25 items passed, 2341 s
            fail pending/*: nothing fails under the pending row chp_port:gatesim:*: remove the row
    SIGNOFF FAIL chp_port (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

All 24 gate-level runs now pass on the synthesized and the final netlist, because the testbench reads no link
output before the reset has acted. The pending row written when they failed was therefore stale, and it has been
removed. The run that would print the verdict without it was not repeated in this session, so the partition is not
yet recorded as signed off.

==================================== =================
Figure                               Value
==================================== =================
setup slack (worst corner)           +89.5 ps
hold slack (worst corner)            +8.3 ps
clock latency, mean                  307.2 ps
clock skew                           31.0 ps
port registers from the mean         16.4 ps
power (workload)                     35.1 mW
static drop                          0.61%
utilization                          58.0%
placed cells (without fill and taps) 24,041
router violations                    0
==================================== =================

Antenna is not applicable on ASAP7, which has no antenna rules. The register files' timing rests on a
typical-only model with a doubled derate, so the slack figures that pass through them are estimates.
