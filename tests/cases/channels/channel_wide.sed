# input: top
# expect: channel u_port0-u_port1 is
s/^\(    - u_port1 chp_port + FIXED ( \)[0-9]* /\1120000 /
