Run 004: early sign-off of the placed partition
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
