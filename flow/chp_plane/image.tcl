foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, partitions and blockages; wires and pins would hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/Pins false} {{Shape Types/Pins} false} {Nets/Power false} {Nets/Ground false} {Misc/Regions true}
set command [list save_image -resolution 0.25]
foreach option $options {
  lappend command -display_option $option
}
{*}$command $::env(IMAGE_PNG)
