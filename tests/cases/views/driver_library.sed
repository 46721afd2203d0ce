# file: chp_plane/chp_plane.func.sdc
# expect: func drivers name the library
s/^set_driving_cell -lib_cell BUFx2_ASAP7_75t_R /set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R /
