source flow/chp_port/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
write_db $build/synth.odb

# die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# register file columns
set column 0
foreach pair [list [block_instances $ingress_pattern] [block_instances $egress_pattern]] {
  set y $pair_bottom
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] {
    set width [expr {[[$macro getMaster] getWidth] / 1000.0}]
    if {$column == 0} {
      place_macro -macro_name [$macro getName] -location [list 0 $y] -orientation MY
    } else {
      place_macro -macro_name [$macro getName] -location [list [expr {$die_width - $width}] $y] -orientation R0
    }
    set y [expr {$y + [[$macro getMaster] getHeight] / 1000.0}]
  }
  incr column
}

# store against the crossbar edge
foreach macro [block_instances $store_pattern] {
  set height [expr {[[$macro getMaster] getHeight] / 1000.0}]
  place_macro -macro_name [$macro getName] -location [list $store_x [expr {$die_height - $height}]] -orientation R0
}

# keep-outs around the register files
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [block_instances] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
    [expr {min([$box xMax] + $halo, [[$block getDieArea] xMax])}] [expr {min([$box yMax] + $halo, [[$block getDieArea] yMax])}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary
foreach group $pin_groups {
  lassign $group edge begin end patterns
  pin_region $edge $begin $end $patterns
}
set exclusions {}
foreach region $pin_exclude {
  lappend exclusions -exclude $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers {*}$exclusions

# scan flops
scan_swap_flops $scan_enable

report_stage floorplan
save_stage floorplan
