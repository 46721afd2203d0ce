source flow/chp_plane/setup.tcl
source flow/lib/modes.tcl

# one corner a session, since a session of several gives every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
set ::clock_tree_built 1
set ::timing_view 1
read_libraries
read_final $::env(VIEW_LAYOUT)
extract_parasitics -for_timing -ext_model_file $extraction_rules

# the view is timed without the constraints' drivers, since write_timing_model counts the clock
# pin's driver into every arc
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set sdc_file $build/$design.view.sdc
set channel [open $sdc_file w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel
read_constraints

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.part
file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib
report_clock_latency > $build/reports/views.$corner.latency.rpt
report_hold $build/reports/views.$corner

# once, with the slow view: the abstract, and the notch and straps that complete it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.covered.lef.part
  file rename -force $build/$design.covered.lef.part $build/$design.covered.lef

  # the notch is the blockage on M9; straps are the supply wires of shape STRIPE
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($::dbu)}] }
  }
  set channel [open $build/$design.supply.txt w]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} { puts $channel "notch [microns $box]" }
  }
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} { puts $channel "$net $layer [microns $box]" }
      }
    }
  }
  close $channel
}
