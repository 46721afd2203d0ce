# expect: utilization
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 120000 120000 ) ;/
