# file: chp_plane/chp_plane_fast.lib
# expect: fast view is at 0.63 V
s/nom_voltage : 0.77;/nom_voltage : 0.63;/
