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
# the rails reach M9 through stacks two cuts wide. Stacks as wide as the 1.6 um strap put a pad
# on M3 to M8 at every rail, which closed the strap's column to routing every 5.4 um along the band
# and left detailed routing 1,462 violations beside them.
add_pdn_connect -grid plane -layers {M2 M9} -max_columns 2

# M8 straps over the partitions, down to their M5 straps and up to M9. They are centred on
# the partition so that none runs past its edge into the rows. M8 over the band's rails would
# sit in the core grid, where pdngen takes every rail between two M8 straps for an unjoined
# channel (PDN-0179) although the rails are joined to M9, so the band has M9 alone.
set block [ord::get_db_block]
set port_height [expr {[[[ord::get_db] findMaster $partition_master] getHeight] / double([$block getDbUnitsPerMicron])}]
set pairs [expr {int($port_height / $strap_pitch)}]
set pattern [expr {($pairs - 1) * $strap_pitch + $strap_pitch / 2 + $strap_width}]
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_stripe -grid partitions -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {($port_height - $pattern) / 2}]
add_pdn_connect -grid partitions -layers {M5 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen -failed_via_report $build/reports/pdn.failed_vias.rpt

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
