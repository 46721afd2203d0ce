# input: partition
# check: hold
# expect: partition hold buffers
s/^\(    - hold[0-9]* \)BUF[A-Za-z0-9]*_ASAP7_75t_R /\1BUFx24_ASAP7_75t_R /
