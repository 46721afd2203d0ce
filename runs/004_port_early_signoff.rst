Run 004: early sign-off of the placed partition
================================================

The sign-off command's early run read the placed DEF of run 003 in both modes, with ideal clocks and no
parasitics::

    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 19982 of 19982 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  sdc          12 of 20 items passed

Every cell lies within the tap distance, no endpoint is unconstrained in either mode, and each exception
(the case analysis of the two test inputs and the falling-edge budget of ``scan_out``) matches paths. The
``sdc`` item fails only because the partition's sign-off configuration gives no port entries yet, so the
budgets, drivers and loads that the SDC sets have nothing to be held to:

====================== ============= =========== ================= ====
Ports                  Func delay    Shift delay Driver            Load
====================== ============= =========== ================= ====
top-facing, core_rst_n 0 to 0.823 ns 0 to 5.0 ns BUFx2_ASAP7_75t_R 4 fF
link (``lnk_*``)       0 to 0.460 ns 0 to 5.0 ns BUFx2_ASAP7_75t_R 2 fF
scan_in, scan_out      0 to 0.823 ns 0 to 5.0 ns BUFx2_ASAP7_75t_R 4 fF
core_clk                                         BUFx8_ASAP7_75t_R
====================== ============= =========== ================= ====

The fix is in the configuration, not in the constraints. Not judged by this run: slack, clock latencies,
reference pins and legal placement, which only the whole run checks.
