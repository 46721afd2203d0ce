foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, partitions and blockages, with wires and pins hidden so that the cells show; with
# IMAGE_CLOCK set, the clock nets' wires over the cells instead
set show_clock [info exists ::env(IMAGE_CLOCK)]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer [expr {$show_clock && $layer ni {M1 M8 M9 V8}}]]
}
lappend options {Misc/Instances/Pins false} {{Shape Types/Pins} false} {Nets/Power false} {Nets/Ground false} {Misc/Regions true}
if {$show_clock} {
  lappend options {Nets/Signal false} {Nets/Clock true}
}
set command [list save_image -resolution 0.25]
foreach option $options {
  lappend command -display_option $option
}
{*}$command $::env(IMAGE_PNG)
