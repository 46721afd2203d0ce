# expect: pin cfg_limit\[0\]: M3 box
/^  PIN cfg_limit\[0\]$/,/^  END cfg_limit\[0\]$/s/RECT  81.648 98.783 81.666 98.82 ;/RECT  81.648 99.783 81.666 99.82 ;/
