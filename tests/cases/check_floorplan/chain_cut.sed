# expect: scan chains stitched
s/( PIN scan_out\[3\] )/( PIN scan_spare )/
