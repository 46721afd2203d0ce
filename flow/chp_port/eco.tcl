source flow/chp_port/setup.tcl

proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terminals]
}

# parasitics of the routed wires, replaced by sign-off's own where its last run read this routed layout,
# either as it was routed or with no change but the pin metal of a final stage that repaired nothing
proc read_parasitics {} {
  global build design extraction_rules eco_report eco_parasitics eco_parasitics_corners
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set routed [lindex [exec sha256sum $build/route.def] 0]
  set layouts [list $routed]
  set source $build/final/$design.routed
  if {[file exists $source] && [file exists $build/final/$design.def]} {
    set channel [open $source]
    set made_from [string trim [read $channel]]
    close $channel
    if {$made_from eq $routed} {
      lappend layouts [lindex [exec sha256sum $build/final/$design.def] 0]
    }
  }
  set fits 0
  if {[file exists $eco_report]} {
    set channel [open $eco_report]
    set text [read $channel]
    close $channel
    foreach layout $layouts {
      if {[string match "*\"$build/final/$design.def\": \"$layout\"*" $text]} {
        set fits 1
      }
    }
  }
  foreach corner [flow_corners] {
    set spef $eco_parasitics/[dict get $eco_parasitics_corners $corner].spef
    if {$fits && [file exists $spef]} {
      puts "eco: $corner corner timed with $spef"
      read_spef -corner $corner $spef
    } elseif {[file exists $spef]} {
      puts "eco: $spef is of another layout and is left out"
    }
  }
}

set ::clock_tree_built 1
load_stage route read_parasitics
read_parasitics
set_dont_use $dont_use
file mkdir $build/final

# what is left to repair
set failing {}
dict for {corner slacks} [corner_slacks] {
  dict for {name slack} $slacks {
    puts "eco: $corner $name slack $slack"
    set floor [expr {$name eq "hold" ? $eco_hold_margin : 0.0}]
    if {$slack eq "" || $slack < $floor} {
      lappend failing "$corner $name"
    }
  }
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $electrical] ne ""} {
  lappend failing electrical
}

set repaired [llength $failing]
if {!$repaired} {
  puts "eco: nothing to repair, the routed layout is kept"
} else {
  puts "eco: repairing [join $failing {, }]"
  set block [ord::get_db_block]

  # pins and places of every net before the edit
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_terminals $net]
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap
  set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved are routed anew
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terminals $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets routed anew"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/reports/eco.drc.rpt
  check_antennas -report_file $build/reports/eco.antenna.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# pin metal
# The router leaves the pin of a net that reaches nothing inside bare, and the GDS then has its label
# but no metal for the top's wire to land on. Each such pin gets a wire over exactly its box.
set block [ord::get_db_block]
odb::dbWireEncoder pin_encoder
set covered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]] > 1} continue
  set wire [odb::dbWire_create $net]
  pin_encoder begin $wire
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set half [expr {$width / 2}]
      set box_width [expr {[$box xMax] - [$box xMin]}]
      set box_height [expr {[$box yMax] - [$box yMin]}]
      pin_encoder newPath $layer ROUTED
      if {$box_width == $width && $box_height >= $width} {
        set x [expr {[$box xMin] + $half}]
        pin_encoder addPoint $x [expr {[$box yMin] + $half}]
        pin_encoder addPoint $x [expr {[$box yMax] - $half}]
      } elseif {$box_height == $width && $box_width >= $width} {
        set y [expr {[$box yMin] + $half}]
        pin_encoder addPoint [expr {[$box xMin] + $half}] $y
        pin_encoder addPoint [expr {[$box xMax] - $half}] $y
      } else {
        error "pin [$bterm getName]: box $box_width x $box_height on [$layer getName] is not one wire of width $width"
      }
    }
  }
  pin_encoder end
  incr covered
}
puts "eco: $covered bare pins given metal"

report_stage eco
save_stage eco

# the final database, DEF and netlist, and the routed DEF's hash where the final one adds only pin metal
foreach kind {odb def v} {
  file copy -force $build/eco.$kind $build/final/$design.$kind
}
file delete $build/final/$design.routed
if {!$repaired} {
  set channel [open $build/final/$design.routed w]
  puts $channel [lindex [exec sha256sum $build/route.def] 0]
  close $channel
}
