# file: chp_port/chp_port_slow.spef
# expect: slow parasitics hold 1 nets that the netlist lacks
0,/^\*\([0-9][0-9]*\) \(net[0-9][0-9]*\)$/s//*\1 \2_old/
