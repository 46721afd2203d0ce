# expect: pin lnk_ready is on the north edge
/- lnk_ready + NET/,/\(PLACED\|FIXED\)/ s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* ) N/\1 ( \2 98778 ) S/
