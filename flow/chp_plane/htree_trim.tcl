# written by flow/chp_plane/trim.tcl (make chp_plane-trim) from sign-off's parasitics of the final
# layout whose DEF has SHA-256 5500c909edc71646bf7396b7d019788ce93ec81f138bfdb011f2e98cda2c6675; tap spread 15.6 ps before, 5.9 ps after
set htree_trim {clk_htree_u_port5_1 clk_htree_top_1 clk_htree_u_port5_3 clk_htree_u_port0_3 clk_htree_u_port5_2 clk_htree_u_port4_2}
