source flow/chp_plane/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
write_db $build/synth.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {int(round(double($value) / $step)) * $step} }
proc snap_up {value step} { expr {int(ceil(double($value) / $step)) * $step} }
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }

# partition size and grid, by query
set port_master [[ord::get_db] findMaster $partition_master]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set track_pitch [[$tech findLayer $pin_layer] getPitch]
set grid [expr {$site_width * $track_pitch / [gcd $site_width $track_pitch]}]

# columns: five partitions in the south row, half a channel at the west and east edges
set pitch [snap [expr {$port_width + [um $channel]}] $grid]
set channel_width [expr {$pitch - $port_width}]
set margin [snap_up [expr {$channel_width / 2}] $grid]
set die_width [snap_up [expr {2 * $margin + 4 * $pitch + $port_width}] $site_width]

# band between the rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}] }
}
set band [expr {max([um $band_floor], $cell_area / ($band_utilization * $die_width))}]
set band [snap_up $band $row_height]

# rows: strip, south partitions, band, north partitions, strip
set strip [expr {$strip_rows * $row_height}]
set south_y $strip
set band_bottom [snap_up [expr {$south_y + $port_height}] $row_height]
set band_top [expr {$band_bottom + $band}]
# the mirrored partitions' short M3 pins are reached from the band through the M4 tracks, so the north
# row rises by under one M4 pitch until the partition's own M4 tracks, mirrored, fall on the top's.
# On the row grid alone the router found no access point for any of their 1,479 pins.
lassign $mirror_tracks track_offset_y track_pitch_y
set track_offset_y [um $track_offset_y]
set track_pitch_y [um $track_pitch_y]
set shift [expr {(2 * $track_offset_y - $port_height - $band_top) % $track_pitch_y}]
set north_y [expr {$band_top + ($shift + $track_pitch_y) % $track_pitch_y}]
set die_height [snap_up [expr {$north_y + $port_height + $strip}] $row_height]

# the die is the L's bounding box, because the database holds rectangular dies only. The
# notch over ports 3 and 4 is closed to cells, wires and straps instead.
set notch_x [expr {$margin + 3 * $pitch}]
set notch [list $notch_x $band_top $die_width $die_height]

# the outer row along the south and north edges stays empty, so that the rails' via stacks
# clear the link pins.
initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 [microns $row_height] [microns $die_width] [microns [expr {$die_height - $row_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# partitions: ports 0 to 4 west to east along the south edge, link edge down; ports 5 to 7
# along the north edge of the west leg, mirrored so that the link edge is up
for {set k 0} {$k < 8} {incr k} {
  if {$k < 5} {
    set x [expr {$margin + $k * $pitch}]
    set y $south_y
    set orient R0
  } else {
    set x [expr {$margin + ($k - 5) * $pitch}]
    set y $north_y
    set orient MX
  }
  place_macro -macro_name u_port$k -location [list [microns $x] [microns $y]] -orientation $orient -exact
  [$block findInst u_port$k] setPlacementStatus FIRM
  set port_box($k) [list $x $y [expr {$x + $port_width}] [expr {$y + $port_height}]]
}

# rows end at the notch. Under it they stop some rows short, since the M9 straps end 1 um
# short of its blockage and rails above their ends would get no via stack.
set notch_clearance [expr {$notch_rows * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top - $notch_clearance || [$box xMax] <= $notch_x} continue
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($notch_x - $origin_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_object $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}

# rows are cut around the partitions with half a channel on each side, which clears the
# channels, and a row above and below, which keeps the rails' via stacks off the partitions'
# edges. Pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [microns [expr {$channel_width / 2}]] -halo_width_y [microns $row_height] \
  -row_min_width 14

# channels and notch closed to cells, the notch to wires on every layer
foreach {west east} {0 1 1 2 2 3 3 4 5 6 6 7} {
  lassign $port_box($west) x1 y1 x2 y2
  lassign $port_box($east) x3
  odb::dbBlockage_create $block $x2 $y1 $x3 $y2
}
lassign $port_box(7) x1 y1 x2 y2
odb::dbBlockage_create $block $x2 $y1 $notch_x $y2
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} { odb::dbObstruction_create $block $layer {*}$notch }
}

# link pins on the die edge straight out from the partition's own pin. The partition's M3 pins stand
# closer than the M5 tracks, so a pin whose track is taken moves to the nearest free one: the router
# refuses two ports on one track.
set track_offset [lindex [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX] 0]
set taken {}
foreach port [$block getBTerms] {
  if {![regexp {^lnk([0-7])_(.*)$} [$port getName] -> k rest]} continue
  set box [[[$block findInst u_port$k] findITerm lnk_$rest] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {[snap [expr {$x - $track_offset}] $track_pitch] + $track_offset}]
  set edge [expr {$k < 5 ? "south" : "north"}]
  for {set step 1} {[dict exists $taken $edge,$x]} {incr step} {
    set x [expr {$x + ($step % 2 ? $step : -$step) * $track_pitch}]
  }
  dict set taken $edge,$x 1
  set y [expr {$k < 5 ? $pin_length / 2 : [microns $die_height] - $pin_length / 2}]
  place_pin -pin_name [$port getName] -layer $pin_layer -location [list [microns $x] $y] \
    -pin_size [list [microns [[$tech findLayer $pin_layer] getWidth]] $pin_length]
}

# clock, reset, register, interrupt and test pins stand along the notch's south edge, two
# tracks clear of its blockage. The core clock comes first from the west, nearest the centre
# of the partitions' clock pins, where the tree's trunk ends.
set names [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]]
set notch_ports [list core_clk core_rst_n test_mode scan_en]
lappend notch_ports {*}[lsearch -all -inline $names {scan_in*}] {*}[lsearch -all -inline $names {scan_out*}]
lappend notch_ports irq ahb_clk ahb_rst_n {*}[lsearch -all -inline $names {ahb_h*}]
set start [expr {$notch_x + [um 1.0]}]
set step [expr {($die_width - $notch_x - [um 2.0]) / [llength $notch_ports]}]
set y [expr {[microns $band_top] - 2 * [microns $track_pitch] - $pin_length / 2}]
set index 0
foreach port $notch_ports {
  set x [expr {[snap [expr {$start + $index * $step - $track_offset}] $track_pitch] + $track_offset}]
  place_pin -pin_name $port -layer $pin_layer -location [list [microns $x] $y] \
    -pin_size [list [microns [[$tech findLayer $pin_layer] getWidth]] $pin_length]
  incr index
}

# scan flops
scan_swap_flops $scan_enable

# plan
set plan [open $build/reports/floorplan.plan.rpt w]
puts $plan [format "die %.3f x %.3f um (bounding box of the L), area %.1f um2, L area %.1f um2" \
  [microns $die_width] [microns $die_height] [expr {[microns $die_width] * [microns $die_height]}] \
  [expr {[microns $die_width] * [microns $die_height] - [microns [expr {$die_width - $notch_x}]] * [microns [expr {$die_height - $band_top}]]}]]
puts $plan [format "notch (%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $notch { microns $value }]]
puts $plan [format "partition %.3f x %.3f um, channel %.3f um, strip %.3f um, band %.3f um (%.3f to %.3f)" \
  [microns $port_width] [microns $port_height] [microns $channel_width] [microns $strip] \
  [microns $band] [microns $band_bottom] [microns $band_top]]
puts $plan [format "top cells %.1f um2" [expr {$cell_area / $dbu / $dbu}]]
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_port$k]
  puts $plan [format "u_port%d %s (%.3f, %.3f)" $k [$inst getOrient] {*}[lmap value $port_box($k) { microns $value }]]
}
close $plan

report_stage floorplan
save_stage floorplan
