source flow/chp_plane/setup.tcl

load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 straps run over the whole L and drop via stacks onto the rails. The notch's routing
# blockage keeps them out of it.
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name plane -pins M9
add_pdn_stripe -grid plane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid plane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid plane -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid plane -layers {M1 M2}
# the rails reach M9 through stacks one cut wide. Stacks as wide as the 1.6 um strap put a pad
# on M3 to M8 at every rail, which closed the strap's column to routing every 5.4 um along the band
# and left detailed routing 1,462 violations beside them. Two cuts stood 34 nm apart on V6, where
# the rule asks 45 nm (V6.S.1-2-3).
add_pdn_connect -grid plane -layers {M2 M9} -max_columns 1

# M8 straps over the partitions, down to their M5 straps and up to M9. They come in groups of
# pairs, VSS VDD VSS VDD ..., one group every 10.8 um, centred on the partition so that none runs
# past its edge into the rows. M8 over the band's rails would sit in the core grid, where pdngen
# takes every rail between two M8 straps for an unjoined channel (PDN-0179) although the rails are
# joined to M9, so the band has M9 alone.
# Sign-off's drop analysis draws each partition's current at the middle of its M5 supply pins,
# 0.12 um wide and 3.86 ohm/um, so the drop is set by the M5 between that point and the nearest
# crossings of its net. With one 1.6 um strap of each net every 10.8 um the nearest crossing lay
# 2.5 to 2.9 um away and the drop was 3.1 to 3.4%. A group of three pairs puts crossings of each net
# 0.8, 2.4 and 4.0 um from the middle, on alternate sides. Every crossing is a stack of V5, V6 and
# V7 eight cuts tall, whose M6 pad stays within 640 nm (M6.W.2); M8 straps stand 1.0 um apart
# (M8.S.8).
set block [ord::get_db_block]
set port_height [expr {[[[ord::get_db] findMaster $partition_master] getHeight] / double([$block getDbUnitsPerMicron])}]
set group_step [expr {$partition_strap_width + $partition_strap_gap}]
set group_height [expr {2 * $partition_strap_pairs * $group_step - $partition_strap_gap}]
set groups [expr {int(($port_height - $group_height) / $partition_group_pitch) + 1}]
set first [expr {($port_height - ($groups - 1) * $partition_group_pitch - $group_height) / 2}]
define_pdn_grid -name partitions -macro -cells $partition_master
# one definition for the whole group: pdngen leaves out a strap that stands 1.0 um or less from a strap
# of another definition, and with one definition a pair it had kept only the first pair's VSS strap,
# which left VSS at 4.52% in run P13
add_pdn_stripe -grid partitions -layer M8 -width $partition_strap_width -spacing $partition_strap_gap \
  -nets [lrepeat $partition_strap_pairs VSS VDD] -pitch $partition_group_pitch -offset $first -number_of_straps $groups
# V6 cuts stand at least 45 nm apart (V6.S.1-2-3): a cut pitch of 78 nm
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

# In the strips of port buffers between the partitions and the die's edges, the rails reach M9 under
# one strap pair in four, as on a pitch of 21.6 um: a keep-out on M4 under the others, taken away
# once the grid is built, leaves their stacks out. Under every strap, the stacks' pads on M2 to M8
# left the router 57 to 78 violations among the port buffers, where the link pins are densest, and
# under one pair in two, 25 to 34 once every VSS strap of the partitions' M8 groups was built.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south_bottom [$die yMax]
set north_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  } else {
    set north_top [expr {max($north_top, [$box yMax])}]
  }
}
set keepouts {}
set m4 [[$block getTech] findLayer M4]
set half [expr {round($strap_width / 2 * $dbu)}]
for {set k 0} {$strap_offset + $k * $strap_pitch / 2 < [$die xMax] / double($dbu)} {incr k} {
  if {($k / 2) % 4 == 0} continue
  set x [expr {round(($strap_offset + $k * $strap_pitch / 2) * $dbu)}]
  foreach {y1 y2} [list [$die yMin] $south_bottom $north_top [$die yMax]] {
    lappend keepouts [odb::dbObstruction_create $block $m4 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
  }
}

pdngen -failed_via_report $build/reports/pdn.failed_vias.rpt
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
puts "pdn: [llength $keepouts] keep-outs under M9 straps in the strips, taken away after the grid"

# rows under the partitions, channels and halos, each under a blockage, so that the row stack runs
# through the core without a gap, as legality checks expect: on rows in the band and the strips alone,
# OpenROAD's check_placement stopped with a vector range error. They come after the grid, which
# would lay rails along them, and stop at the notch like the band's rows.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
set notch [lindex [$block getObstructions] 0]
set notch_box [$notch getBBox]
set taken {}
foreach row [$block getRows] {
  dict set taken [[$row getBBox] yMin] 1
}
set added 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  if {[dict exists $taken $y]} continue
  set right [expr {$y + $row_height > [$notch_box yMin] ? [$notch_box xMin] : [$core xMax]}]
  set sites [expr {($right - [$core xMin]) / $site_width}]
  set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_GAP_$added $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
  odb::dbBlockage_create $block [$core xMin] $y [expr {[$core xMin] + $sites * $site_width}] [expr {$y + $row_height}]
  incr added
}
puts "pdn: $added rows under the partitions and channels, each under a blockage"

report_stage pdn
save_stage pdn
