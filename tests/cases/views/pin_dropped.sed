# file: chp_plane/chp_plane.lef
# expect: pin irq is missing from the abstract
/^  PIN irq$/,/^  END irq$/d
