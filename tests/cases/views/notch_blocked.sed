# file: chp_plane/chp_plane.lef
# expect: obstructions and pins in the notch
/^    LAYER M6 ;$/a\
     RECT  310.608 161.190 514.404 262.440 ;
