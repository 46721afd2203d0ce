# input: partition
# check: slvt
# expect: plane SLVT
s/_ASAP7_75t_R /_ASAP7_75t_SL /g
