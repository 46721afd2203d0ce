source flow/chp_plane/setup.tcl

# Chooses the H-tree stages that the ECO turns to their RVT twin, from sign-off's parasitics of the
# final layout, and writes the list to flow/chp_plane/htree_trim.tcl. The flow's own extraction
# differs from sign-off's by up to 4.6 ps a branch on this tree, more than the trim itself, so only
# sign-off's parasitics can choose it. The twin has the same footprint and pins, so the wires and the
# parasitics stay as they were.
set ::clock_tree_built 1
load_stage eco {
  foreach {scene spef} $::env(TRIM_PARASITICS) {
    read_spef -corner $scene $spef
  }
}

# every listed stage back to the LVT inverter first, so that the list is chosen whole each time
set stages {}
foreach branch [concat [lmap macro [block_instances u_port*] { $macro getName }] top] {
  for {set stage 1} {$stage <= 3} {incr stage} {
    set name clk_htree_${branch}_$stage
    lappend stages $name
    unset_dont_touch [get_cells $name]
    replace_cell $name $htree_inverter
  }
}

# a partition's tap is its clock pin, the top's the input of the first cell behind the H-tree's last
# stage (its tree's root, or a delay buffer ahead of it), as flat timing reads them. A trial is judged by the worse corner's spread, and where that stays, by the taps' squared
# distances from their mean at both corners, since one stage alone seldom moves both ends of a spread.
set top_tap_pin [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins clk_top_tap/Y]] -filter "direction == input"] 0]]
proc trim_figures {} {
  set spread 0.0
  set scatter 0.0
  foreach corner [flow_corners] {
    set times [list [mid_arrival $::top_tap_pin $corner]]
    foreach macro [block_instances u_port*] {
      lappend times [mid_arrival [$macro getName]/core_clk $corner]
    }
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    set total 0.0
    foreach time $times {
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $times]}]
    foreach time $times {
      set scatter [expr {$scatter + ($time - $mean) ** 2}]
    }
  }
  return [list $spread $scatter]
}

proc trim_better {trial best} {
  lassign $trial spread scatter
  lassign $best best_spread best_scatter
  expr {$spread < $best_spread - 0.2 || ($spread < $best_spread + 0.05 && $scatter < $best_scatter - 1.0)}
}

# one stage at a time, the one that improves the figures most
set figures [trim_figures]
set start [lindex $figures 0]
set chosen {}
while 1 {
  set best ""
  set best_figures $figures
  foreach name $stages {
    replace_cell $name $htree_slower_inverter
    set trial [trim_figures]
    replace_cell $name $htree_inverter
    if {[trim_better $trial $best_figures]} {
      set best $name
      set best_figures $trial
    }
  }
  if {$best eq ""} break
  replace_cell $best $htree_slower_inverter
  lappend chosen $best
  set stages [lsearch -all -inline -not -exact $stages $best]
  set figures $best_figures
  puts [format "trim: %s takes %s, taps spread %.1f ps" $best $htree_slower_inverter [lindex $figures 0]]
}
set spread [lindex $figures 0]

set channel [open $::env(TRIM_OUT) w]
puts $channel "# written by flow/chp_plane/trim.tcl (make chp_plane-trim) from sign-off's parasitics of the final"
puts $channel "# layout whose DEF has SHA-256 $::env(TRIM_LAYOUT); tap spread [format %.1f $start] ps before, [format %.1f $spread] ps after"
puts $channel "set htree_trim {[join $chosen { }]}"
close $channel
