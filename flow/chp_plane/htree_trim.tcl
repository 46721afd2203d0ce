# written by flow/chp_plane/trim.tcl (make chp_plane-trim) from sign-off's parasitics of the final
# layout whose DEF has SHA-256 0496dd3adbbb58c250d8f197e93a1f2e8ec16e48697d563a26ac7892b78fd706; tap spread 11.9 ps before, 4.4 ps after
set htree_trim {clk_htree_u_port5_1 clk_htree_u_port0_3 clk_htree_u_port4_3 clk_htree_u_port3_2 clk_htree_u_port2_2 clk_htree_u_port0_2 clk_htree_u_port7_2 clk_htree_u_port5_3 clk_htree_top_2 clk_htree_u_port4_2}
