# input: top
# expect: channel u_port0-u_port1 holds
0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 101500 5000 )/
