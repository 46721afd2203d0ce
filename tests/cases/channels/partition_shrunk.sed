# input: partition
# expect: partition utilization
s/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* )/DIEAREA ( 0 0 ) ( 90000 90000 )/
