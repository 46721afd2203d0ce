# written by flow/chp_plane/trim.tcl (make chp_plane-trim) from sign-off's parasitics of the final
# layout whose DEF has SHA-256 2448fbbce9f76a409eae8390a77e28ef825ec048f160b9ca47b6d869f70c8f60; tap spread 17.8 ps before, 7.7 ps after
set htree_trim {clk_htree_u_port5_1 clk_htree_top_1 clk_htree_u_port4_1 clk_htree_u_port5_3 clk_htree_u_port5_2 clk_htree_u_port0_3 clk_htree_u_port3_2 clk_htree_top_2 clk_htree_u_port4_2}
