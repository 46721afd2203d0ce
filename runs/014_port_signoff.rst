Run 014: pin metal and whole sign-off of the partition
======================================================

The top's sign-off (run P09) found 161 nets open at partition inputs that the partition never reads,
such as ``fwd_txn[5]`` and ``xout_ctl[12]`` to ``[14]``. Of the partition's 863 pins, 34 belong to nets
that reach nothing inside (the unread inputs listed under ``[[allow]]``). The router draws no wire for
them, so the DEF holds only the pin, and the GDS merge gives each one a pin shape and a label but no
drawn metal for the top's wire to land on. The partition's own sign-off could not see this: its LVS
traces the database's wires and finds every label on its pin.

Fix
---

The final stage (flow commit 150d01f) now gives every signal pin whose net has no other terminal and
no wire a wire of the pin's layer over exactly its box (18 x 37 nm on M3 and 24 x 84 nm on M5, each
at or just over the layer's minimum area). The router had already kept its spacing to those boxes. Only the final
stage and the GDS were redone: the routed layout, the netlist and all four views (LEF and the slow,
fast and typical timing views) came out byte for byte as before, and the final DEF differs from the
routed one by the 34 wires alone. The make call also repeated synthesis through routing, because
the synthesized netlist was older than its key, and both came out identical to the ones of run 012
(routed DEF ``c9d0070c``, netlist ``8c1e2fc1``).

Two flow details changed with it. The final stage still times with sign-off's parasitics when
sign-off read a final layout that adds only pin metal to the current routed one. The GDS is written
again only when the final DEF's content changes, because it carries its time of writing, and so a
rerun of the final stage after sign-off keeps the GDS that sign-off read. That rerun was made after
this run: it read sign-off's new parasitics, repaired nothing, and left the DEF and GDS hashes as
sign-off recorded them.

``make chp_port-check-pins`` compares every pin box of the abstract with the GDS's drawn metal and
labels::

    before  chp_port: 863 pins, 1311 boxes, 34 pins without metal, 0 pins without a label
            FAIL pin shapes: pin fwd_txn[5]: M3 box (31.032,98.783;31.05,98.82) has 666 nm2 without metal; ...
    after   chp_port: 863 pins, 1311 boxes, 0 pins without metal, 0 pins without a label
            PASS pin shapes: 863 pins of chp_port with metal and a label

``make chp_port-check-pins-cases`` runs it on two spoiled abstracts (a pin moved off the die, a pin
renamed), and it fails on each with the expected message.

Sign-off
--------

::

    signoff run signoff/chp_port.toml -j 4 --out build/signoff/chp_port

The run took 72 minutes, and every check passed::

    PASS  lvs          7 of 7 items passed, 123 s
    PASS  routing      6 of 6 items passed, 1456 s
    PASS  slack        36 of 36 items passed, 2685 s
    PASS  drc          3 of 3 items passed, 4245 s
    PASS  gatesim      24 of 24 items passed, 4307 s
    SIGNOFF PASS chp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==================================== ================= =================
Figure                               Run 012           Run 014
==================================== ================= =================
verdict                              FAIL (stale row)  PASS
pins without metal in the GDS        34                0
setup slack (worst corner)           +89.5 ps          +89.5 ps
hold slack (worst corner)            +8.3 ps           +8.3 ps
clock skew                           31.0 ps           31.0 ps
port registers from the mean         16.4 ps           16.4 ps
power (workload)                     35.1 mW           35.1 mW
static drop                          0.61%             0.61%
signal wire length                   147,213.5 um      147,214.7 um
router violations                    0                 0
==================================== ================= =================

Every input that the first run recorded matches commit 8405dcd except the testbench, which it read
from the working tree in the middle of another edit, in a version that no commit holds. The layout,
timing, equivalence and structure checks do not read it, but bench, coverage, mutants, gatesim and the
workload behind power and IR drop do. A second whole run, from a clean export of commit 5dc7a5a (whose
testbench adds the full run's response-queue phase) with the same layout, views and GDS, also passed
every check, in 78 minutes::

    PASS  routing      6 of 6 items passed, 4138 s
    PASS  drc          3 of 3 items passed, 4454 s
    PASS  gatesim      24 of 24 items passed, 4482 s
    PASS  mutants      2 of 2 items passed, 4664 s
    SIGNOFF PASS chp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The plane's sign-off (run P11) reads this second run for its ``levels`` check.

Not checked here: the top's LVS against the new GDS, and flat timing across both levels, which
belong to the top's next run. The DRC deck ran on 36 of the die's 100 windows, as in run 012, while
the router's checker covered the whole die. Antenna is not applicable on ASAP7. The register files'
timing rests on a typical-only model with a doubled derate, so the slack figures through them are
estimates.
