# file: chp_port/chp_port_slow.spef
# expect: slow parasitics hold 1 nets that the netlist lacks
s/^\*19457 net1003$/*19457 net1003_old/
