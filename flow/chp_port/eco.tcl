source flow/chp_port/setup.tcl

proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terminals]
}

# parasitics of the routed wires, replaced by sign-off's own where its last run read this routed layout
proc read_parasitics {} {
  global build design extraction_rules eco_report eco_parasitics eco_parasitics_corners
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set fits 0
  if {[file exists $eco_report]} {
    set channel [open $eco_report]
    set text [read $channel]
    close $channel
    set routed [lindex [exec sha256sum $build/route.def] 0]
    set fits [string match "*\"$build/final/$design.def\": \"$routed\"*" $text]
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

if {![llength $failing]} {
  # a copy keeps the routed files' time, which make would take as older than this stage's key
  puts "eco: nothing to repair, the routed database is copied"
  foreach kind {odb def v} {
    file copy -force $build/route.$kind $build/eco.$kind
    file mtime $build/eco.$kind [clock seconds]
  }
  report_stage eco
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
  repair_timing -hold -hold_margin $eco_hold_margin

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
  report_stage eco
  save_stage eco
}

# the final database, DEF and netlist
foreach kind {odb def v} {
  file copy -force $build/eco.$kind $build/final/$design.$kind
}
