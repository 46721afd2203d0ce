source flow/chp_plane/setup.tcl

# static drop of the top's grid, from the bumps on M9 to the partitions' supply pins and the
# band's rails, at the typical corner that FLOW_LIBS holds here.
load_stage place_dp
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply 0.7

# bumps
# each net's bumps stand on a 50 um grid, the two nets' grids offset by half a pitch in x and y.
# A bump's 16 um pad feeds every strap of its net that it covers, at the points where the
# strap lies under the pad; a bump whose pad would reach into the notch or past the die is left out.
set bump_pitch 50.0
set pad 16.0
set origin {VDD {20.0 20.0} VSS {45.0 45.0}}
set notch_x 1e9
set notch_y 1e9
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] eq "M9"} {
    set notch_x [expr {[$box xMin] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
  }
}
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

set sources [open $build/reports/ir.sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  set pads {}
  lassign [dict get $origin $net] x0 y0
  for {set x $x0} {$x + $pad / 2 <= $die_x} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $pad / 2 <= $die_y} {set y [expr {$y + $bump_pitch}]} {
      if {$x + $pad / 2 > $notch_x && $y + $pad / 2 > $notch_y} continue
      lappend pads [list $x $y]
      foreach strap $straps {
        lassign $strap sx low high
        if {abs($sx - $x) > $pad / 2} continue
        foreach dy [list [expr {-$pad / 2 + 1}] 0 [expr {$pad / 2 - 1}]] {
          set sy [expr {$y + $dy}]
          if {$sy >= $low && $sy <= $high} { lappend points [list $sx $sy] }
        }
      }
    }
  }
  set file [open $build/reports/ir.$net.vsrc w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, 1, %.3f" {*}$point [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $file
  puts $sources "sources.$net = \["
  puts $sources [join [lmap point $points { format {  ["M9", %.3f, %.3f],} {*}$point }] "\n"]
  puts $sources "\]"
  puts "ir: $net has [llength $pads] bumps and [llength $points] source points"
}
close $sources

# each partition draws its register files' power (four 128x64 at 1.2 mW, one 64x64 at 0.8 mW)
# and its logic's, taken at the top's own power per um2 of cells over 54% of its outline less the
# register files' 1,358 um2.
set_power_activity -input -activity 0.1
with_output_to_variable power_text { report_power }
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage top_power
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}] }
}
set port_master [[ord::get_db] findMaster $partition_master]
set port_area [expr {[$port_master getWidth] * double([$port_master getHeight]) / $dbu / $dbu}]
set port_power [expr {4 * 1.2e-3 + 0.8e-3 + $top_power / $cell_area * (0.54 * $port_area - 1358.0)}]
foreach inst [block_instances u_port*] {
  set_pdnsim_inst_power -inst [$inst getName] -power $port_power
}
set report [open $build/reports/ir.rpt w]
puts $report [format "top cells %.2f mW over %.0f um2, each partition %.2f mW, plane %.1f mW" \
  [expr {$top_power * 1e3}] $cell_area [expr {$port_power * 1e3}] [expr {($top_power + 8 * $port_power) * 1e3}]]
close $report

foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $build/reports/ir.$net.vsrc -voltage_file $build/reports/ir.$net.voltage.csv
  }
  puts $text
  set report [open $build/reports/ir.rpt a]
  puts $report "$net\n$text"
  close $report
}
