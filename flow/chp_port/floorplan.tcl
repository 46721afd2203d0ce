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

# The link pins are spread evenly over their ranges, clear of the straps, in the order that the pin
# placer chose. Placed by wire length alone, 96 of the 182 receive pins stood within 10 um, and the
# top's port buffers under the clusters took up to 79% of the strip's horizontal tracks.
proc allowed_spans {edge begin end} {
  global pin_exclude
  set spans [list [list $begin $end]]
  foreach region $pin_exclude {
    regexp {^(\w+):([-0-9.e]+)-([-0-9.e]+)$} $region -> side low high
    if {$side ne $edge} continue
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$high <= $a || $low >= $b} {
        lappend cut $span
        continue
      }
      if {$low > $a} { lappend cut [list $a $low] }
      if {$high < $b} { lappend cut [list $high $b] }
    }
    set spans $cut
  }
  return $spans
}

foreach group $pin_groups {
  lassign $group edge begin end patterns
  if {$edge ne "bottom"} continue
  set pins {}
  foreach port [get_ports $patterns] {
    set term [$block findBTerm [get_full_name $port]]
    set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    lappend pins [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [$term getName] $shape]
  }
  set spans [allowed_spans $edge $begin $end]
  set length 0.0
  foreach span $spans { set length [expr {$length + [lindex $span 1] - [lindex $span 0]}] }
  set count [llength $pins]
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin old_x name shape
    set along [expr {($index + 0.5) * $length / $count}]
    foreach span $spans {
      lassign $span a b
      if {$along <= $b - $a} break
      set along [expr {$along - ($b - $a)}]
    }
    set layer [$shape getTechLayer]
    set grid [$block findTrackGrid $layer]
    set offset [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
    set x [expr {$offset + round(($a + $along - $offset) / $pitch) * $pitch}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
      -pin_size [list [expr {[$shape getDX] / double($dbu)}] [expr {[$shape getDY] / double($dbu)}]]
    incr index
  }
  puts "floorplan: $count pins of [lindex $patterns 0] spread over [format %.1f $length] um"
}

# scan flops
scan_swap_flops $scan_enable

report_stage floorplan
save_stage floorplan
