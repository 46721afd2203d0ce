foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and register files over the straps; rails and pin names would hide them
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Misc/Instances/Pins" false}
save_image -resolution 0.15 {*}$options $::env(IMAGE_FILE)
