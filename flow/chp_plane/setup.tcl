source flow/lib/flow.tcl

# grid and partitions
# partitions stand on a grid common to the sites and the M5 tracks, so that their pins stay on
# the top's tracks in both orientations
set site asap7sc7p5t
set partition_master chp_port
set channel 4.0
set strip_rows 8
set notch_rows 5
# the band's least height carries the crossbar and broadcast buses along the L; it grows
# when the top's own cells would fill more than half of it
set band_floor 30.0
set band_utilization 0.5

# routing
set signal_layers M2-M7
set pin_layer M5
set pin_length 0.144

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# straps of 1.6 um on a 10.8 um pitch for each net on M8 and M9; M9 takes the bumps
set strap_width 1.6
set strap_pitch 10.8
set strap_offset 2.7
set rail_width 0.018

# placement
set place_density 0.6
set centre_density 0.5
set clock_window 4.0
set port_rows 8
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
