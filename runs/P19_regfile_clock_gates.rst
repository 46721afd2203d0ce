Run P19: the register files' clocks gated by their ports' enables
==================================================================

``make chp_port-gds chp_port-views`` on eight threads at commit 4374315, then the partition's whole
sign-off (``signoff run signoff/chp_port.toml -j 8``), ``make ci-bench-port`` and ``make
ci-bench-plane``, and ``scripts/power_report.py`` on sign-off's power check. The baseline is run P18.

Cause
-----

Run P18 found 22.87 of the partition's 35.05 mW in the register files' clock pins. Their Liberty
gives ``rclk`` and ``wclk`` 1.345 pJ on every edge, and both pins ran on ``core_clk``. In the
workload the ingress and egress buffers' files read and write in 34 to 35% of the cycles and the
store reads in 5.7% and writes in 7.4%, so 16.23 mW per partition went into edges that the macro
ignores.

Fix
---

The SRAM wrappers (``chp_sram_128x64``, ``chp_sram_64x64``) put a ``chp_clock_gate`` on each clock pin,
enabled by that port's enable, with ``test_mode`` on the gate's test input as for the other gates.
The macro acts on an edge only with its enable high, so the gated clock changes no read or write.
The plan's clock and power sections describe the gates, and the design review lists the review of
the change (G1 to G8). The tree builder balanced the ten gated pins within -2.3 to +12.8 ps of the
registers' mean at SS, against the stage's limit of 30 ps.

::

   clock: u_ibuf.u_second.u_macro/rclk at 249.8 ps, -2.3 ps from the registers' mean
   clock: u_ibuf.u_second.u_macro/wclk at 262.9 ps, +10.9 ps from the registers' mean
   PASS  power        3 of 3 items passed
   FAIL  record       19 of 20 items passed
   {'name': 'power_mw', 'status': 'fail', 'text': '18.468, recorded as 35.051 (within 0.701)'}

The record fails only because the power fell. ``runs/signoff.csv`` is renewed with the release.

Results
-------

Sign-off of the partition, power at TT on ``test=workload`` at 1.176 ns, as in run P18:

================================== ================ ================
Figure                             1.1 (P18)        P19
================================== ================ ================
power                              35.05 mW         18.47 mW
internal, switching, leakage       26.50, 2.31,     10.02, 2.20,
                                   0.65 mW          0.65 mW
clock, sequential, combinational   2.83, 2.20,      2.48, 2.19,
                                   0.85 mW          0.84 mW
macro (Liberty and locked figure)  29.18 mW         12.95 mW
register files' clock pins         22.87 mW         6.65 mW
cells (synthesis, placed)          17,891, 22,775   17,592, 22,416
cell area                          4,136.4 um2      4,114.6 um2
hold cells                         2,567            2,598
setup, SS                          +85.5 ps         +83.6 ps
hold, FF                           +8.2 ps          +6.2 ps
static drop VDD                    0.61%            0.17%
================================== ================ ================

Every other check of the partition's sign-off passed. Coverage and mutants equal release 1.1's on
both levels: the partition 100% of lines, 99.6% of branches and 28 of 30 and 17 of 20 mutants
caught, the plane 99.4%, 99.0%, 27 of 30 and 19 of 20. The locked testbench is unchanged. The
clock gates' table of the power report lists the new gates with no registers, since their loads are
macro pins.

Not done here
-------------

The plane was not signed off in this run. The partition's clock moved again in run P21, which
gives the figures that the release carries.
