# sign-off's view of the mode: the flow's freedom of the scan enable is left out
unset -nocomplain ::env(SCAN_FREE)
source flow/lib/flow.tcl
load_stage $::env(STAGE)
set failures {}

# constraints
if {$unmatched_constraints} {
  lappend failures "$unmatched_constraints constraint lines of $sdc_file match nothing"
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
puts $text
if {[string trim $text] ne ""} {
  lappend failures "check_setup finds gaps in $sdc_file"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [block_instances]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open
      if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are not on a supply net"
}
# cells are on their rails only once legalized, so earlier stages check the grid alone
set grid_only [expr {$::env(STAGE) ni {place_dp cts route final}}]
foreach net {VDD VSS} {
  set options [list -net $net -error_file $build/reports/$::env(STAGE).$net.grid.rpt]
  if {$grid_only} { lappend options -floorplanning }
  if {[catch {check_power_grid {*}$options}]} {
    lappend failures "$net grid has parts cut off"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "stage $::env(STAGE) passes its checks with $sdc_file"
