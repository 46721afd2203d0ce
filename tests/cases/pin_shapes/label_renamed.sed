# expect: pin xout_ctl_spare: no label
s/^\(  [A-Z]* \)xout_ctl\[12\]$/\1xout_ctl_spare/
