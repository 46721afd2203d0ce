# expect: pin lnk_ready is on the north edge
/- lnk_ready + NET/,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* ) N/PLACED ( \1 98778 ) S/
