source flow/chp_plane/setup.tcl

load_stage spares
set_dont_use $dont_use
# the top's tree is built on the signal layers: held to the H-tree's layers, its upper levels spread
# its registers over 110 ps in place of 45
set_routing_layers -signal $signal_layers -clock $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_um [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set htree_cells {}
set htree_nets {}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the nearest free site to a point in um, off the cells that are already fixed, with the row's
# orientation and the fence that holds it whole, if any. A site across a fence's edge, or in two
# fences at once, is no site.
proc free_site {master point} {
  global block dbu rows fixed_boxes fences
  lassign $point x y
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set want_x [expr {round($x * $dbu - $width / 2.0)}]
  set want_y [expr {round($y * $dbu - $height / 2.0)}]
  set candidates {}
  foreach row $rows {
    lassign $row row_y row_left row_right orient
    set shift_y [expr {abs($row_y - $want_y)}]
    if {$shift_y > 12 * $height} continue
    for {set step -40} {$step <= 40} {incr step} {
      set origin_x [expr {$row_left + (($want_x - $row_left) / $site + $step) * $site}]
      if {$origin_x < $row_left || $origin_x + $width > $row_right} continue
      lappend candidates [list [expr {$shift_y + abs($origin_x - $want_x)}] $origin_x $row_y $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost origin_x origin_y orient
    set right [expr {$origin_x + $width}]
    set top [expr {$origin_y + $height}]
    set free 1
    foreach box $fixed_boxes {
      lassign $box left bottom box_right box_top
      if {$origin_x < $box_right && $left < $right && $origin_y < $box_top && $bottom < $top} {
        set free 0
        break
      }
    }
    set holders {}
    foreach fence $fences {
      lassign $fence name left bottom box_right box_top
      if {$origin_x >= $box_right || $right <= $left || $origin_y >= $box_top || $top <= $bottom} continue
      if {$origin_x < $left || $right > $box_right || $origin_y < $bottom || $top > $box_top} { set free 0 }
      lappend holders $name
    }
    if {$free && [llength [lsort -unique $holders]] <= 1} {
      return [list $origin_x $origin_y $orient [lindex $holders 0]]
    }
  }
  error "clock: no free site near $point"
}

# a cell of the tree at the free site nearest a point in um, fixed there, so that legalising moves
# the other cells around it
proc htree_cell {name master point} {
  global block htree_cells fixed_boxes
  set master [[ord::get_db] findMaster $master]
  lassign [free_site $master $point] origin_x origin_y orient fence
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $origin_x $origin_y [expr {$origin_x + [$master getWidth]}] [expr {$origin_y + [$master getHeight]}]]
  if {$fence ne ""} {
    [$block findGroup $fence] addInst $inst
  }
  lappend htree_cells $inst
  return $inst
}

# nets of the tree take names apart from its cells', which a netlist reader refuses to share
proc htree_net {name driver loads} {
  global block htree_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  lappend htree_nets $net
  return $net
}

# the point at a distance along a path
proc along {points arc} {
  set done 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set piece [distance $a $b]
    if {$done + $piece >= $arc || $b eq [lindex $points end]} {
      set share [expr {$piece > 0 ? ($arc - $done) / $piece : 0.0}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set done [expr {$done + $piece}]
  }
}

# the point one step from a point toward another
proc toward {from to step} {
  set gap [distance $from $to]
  if {$gap < 1e-9} {
    set to [list [expr {[lindex $from 0] + 1e-3}] [lindex $from 1]]
    set gap 1e-3
  }
  list [expr {[lindex $from 0] + $step * ([lindex $to 0] - [lindex $from 0]) / $gap}] \
    [expr {[lindex $from 1] + $step * ([lindex $to 1] - [lindex $from 1]) / $gap}]
}

proc clamp {point box} {
  lassign $box left bottom right top
  list [expr {min(max([lindex $point 0], $left), $right)}] [expr {min(max([lindex $point 1], $bottom), $top)}]
}

# the points between start and end of a branch of the given hops, each hop exactly length/hops long
# by Manhattan distance, so that every branch has the same wire and the same stages. The chain is
# pulled taut between its ends from several first guesses, folds along the band and zigzags across
# it, with every point kept in the box; of the chains that close, the one with the least travel
# across the band wins.
proc htree_hops {start end length hops box} {
  lassign $start x0 y0
  lassign $end x1 y1
  set step [expr {double($length) / $hops}]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set direction [expr {$dx < 0 ? -1 : 1}]
  set best {}
  set best_travel Inf
  set guesses {}
  foreach shape {away beyond} {
    foreach level [list $y0 [expr {($y0 + $y1) / 2}] [lindex $box 1] [lindex $box 3]] {
      if {$shape eq "away"} {
        set reach [expr {($length - abs($dx) - abs($level - $y0) - abs($y1 - $level)) / 2}]
        set turn [expr {$x0 - $direction * $reach}]
      } else {
        set reach [expr {($length + abs($dx) - abs($level - $y0) - abs($y1 - $level)) / 2}]
        set turn [expr {$x0 + $direction * $reach}]
      }
      if {$reach < 0} continue
      set path [list $start [list $x0 $level] [list $turn $level] [list $x1 $level] $end]
      set points {}
      for {set i 1} {$i < $hops} {incr i} { lappend points [clamp [along $path [expr {$i * $step}]] $box] }
      lappend guesses $points
    }
  }
  # random starts find the zigzags across the band that the two shapes miss
  expr {srand(1)}
  lassign $box left bottom right top
  for {set guess 0} {$guess < 60} {incr guess} {
    set points {}
    for {set i 1} {$i < $hops} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * $i / $hops + (rand() - 0.5) * 2 * $step}]
      lappend points [clamp [list $x [expr {$bottom + rand() * ($top - $bottom)}]] $box]
    }
    lappend guesses $points
  }
  foreach points $guesses {
    for {set round 0} {$round < 2000} {incr round} {
      set next $end
      for {set i [expr {$hops - 2}]} {$i >= 0} {incr i -1} {
        set next [clamp [toward $next [lindex $points $i] $step] $box]
        lset points $i $next
      }
      set previous $start
      for {set i 0} {$i < $hops - 1} {incr i} {
        set previous [clamp [toward $previous [lindex $points $i] $step] $box]
        lset points $i $previous
      }
      set error [expr {abs([distance [lindex $points end] $end] - $step)}]
      if {$error < 1e-4} break
    }
    set chain [list $start {*}$points $end]
    set worst 0.0
    set travel 0.0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
      set worst [expr {max($worst, abs([distance $a $b] - $step))}]
      set travel [expr {$travel + abs([lindex $b 1] - [lindex $a 1])}]
    }
    if {$worst < 1e-3 && $travel < $best_travel} {
      set best $points
      set best_travel $travel
    }
  }
  if {![llength $best]} {
    error "clock: no branch of $hops hops of [format %.1f $step] um from $start to $end inside the band"
  }
  return $best
}

# the top's own trees first, balanced behind the clock gates as a whole, with the partitions off the
# clock net. The H-tree then drives the tree's root from the top's tap.
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
foreach macro [block_instances u_port*] {
  set pin [$macro findITerm core_clk]
  lappend partition_pins $pin
  $pin disconnect
}
# the levels that the tree builder gives the band vary with the placement: one setting put the top's
# registers 120 to 141 ps behind its tap at FF on layouts of the same RTL (runs P17 and P21), and each
# ps that they stand after the partitions' there costs about 200 hold cells on the paths into the top.
# The tree is built under each setting and the one whose registers come earliest at FF is kept.
set tree_best {}
foreach settings $clock_tree_settings {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit {*}$settings
  estimate_parasitics -placement
  set mean [top_mean fast]
  puts [format "clock: top registers at %.1f ps at the fast corner with {%s}" $mean $settings]
  if {![llength $tree_best] || $mean < [lindex $tree_best 0]} { set tree_best [list $mean $settings] }
}
if {[lindex $tree_best 1] ne $settings} {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit {*}[lindex $tree_best 1]
}
puts "clock: top tree kept with {[lindex $tree_best 1]}"
set top_roots [lmap iterm [$clock_net getITerms] { $iterm getInst }]
foreach pin $partition_pins {
  $pin connect $clock_net
}

# taps by query: each partition's core_clk pin, and the top's tap at the centre of the partitions' taps
set taps {}
set sum_x 0.0
set sum_y 0.0
foreach macro [block_instances u_port*] {
  lassign [centre_of [[$macro findITerm core_clk] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  # each branch ends on an inverter in the band beside the pin, so that its last hop, like the others,
  # is a net between the tree's own cells and is routed on M6 and M7
  set side [expr {[$macro getOrient] eq "R0" ? 1 : -1}]
  dict set taps [$macro getName] [list $x [expr {$y + $side * $tap_rows * $row_um}]]
}
set centre [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]
lassign $centre centre_x centre_y
dict set taps top [list $centre_x [expr {$centre_y + $top_tap_rows * $row_um}]]

# the band between the rows, where every buffer of the tree stands
set band_bottom 0
set band_top Inf
foreach macro [block_instances u_port*] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}
# the tree's cells keep off the band's edges, where the buses into the partitions' pins crowd
set die [$block getDieArea]
set margin [expr {$htree_edge_rows * $row_um}]
set band [list [expr {[$die xMin] / double($dbu) + 2.0}] [expr {$band_bottom + $margin}] \
  [expr {[$die xMax] / double($dbu) - 2.0}] [expr {$band_top - $margin}]]

# the branches' first inverters stand in a column at the centre
set branches [dict keys $taps]
set starts {}
set index 0
foreach branch $branches {
  dict set starts $branch [list $centre_x [expr {$centre_y + 2 * ($index - ([llength $branches] - 1) / 2.0) * $row_um}]]
  incr index
}
set length 0.0
dict for {branch start} $starts {
  set length [expr {max($length, [distance $start [dict get $taps $branch]])}]
}
set hops [expr {int(ceil($length / $htree_hop))}]
puts [format "clock: centre of the taps (%.2f, %.2f) um, longest branch %.1f um, %d hops of %.1f um" \
  $centre_x $centre_y $length $hops [expr {$length / $hops}]]

# rows and fixed cells, for the tree's own sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the port's net keeps the pin alone: partitions go to their branches, the tree's root to the top's tap
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# trunk: a cell under the pin, then hops down to the centre line and west along it to the column.
# Every stage but the root inverts, so the root is a buffer where the count of stages to a tap is even.
set pin_point [centre_of [[$block findBTerm core_clk] getBBox]]
lassign $pin_point pin_x pin_y
set root_point [list $pin_x [lindex $band 3]]
set trunk_length [distance $root_point $centre]
set trunk_hops [expr {int(ceil($trunk_length / $trunk_hop))}]
set root_master [expr {($trunk_hops + $hops) % 2 ? $htree_inverter : $htree_root_buffer}]
if {$trunk_hops == 1 && $root_master eq $htree_inverter} { set root_master $htree_centre_inverter }
set root [htree_cell clk_htree_root $root_master $root_point]
[$root findITerm A] connect $clock_net
set driver $root
set drop [expr {[lindex $root_point 1] - $centre_y}]
for {set i 1} {$i < $trunk_hops} {incr i} {
  set run [expr {$trunk_length * $i / $trunk_hops}]
  if {$run <= $drop} {
    set point [list $pin_x [expr {[lindex $root_point 1] - $run}]]
  } else {
    set point [list [expr {$pin_x - ($run - $drop)}] $centre_y]
  }
  set master [expr {$i == $trunk_hops - 1 ? $htree_centre_inverter : $htree_inverter}]
  set cell [htree_cell clk_htree_trunk_$i $master $point]
  htree_net clk_hop_trunk_$i $driver [list [$cell findITerm A]]
  set driver $cell
}

# branches, each from its cell in the column through the same hops to its tap. Each ends on an
# inverter, beside the partition's pin or at the root of the top's tree, whose input is that of the
# partition's clock pin, so that every last hop carries the same load.
set branch_inputs {}
foreach branch $branches {
  set first [htree_cell clk_htree_${branch}_0 $htree_inverter [dict get $starts $branch]]
  lappend branch_inputs [$first findITerm A]
  set previous $first
  set stage 1
  foreach point [htree_hops [dict get $starts $branch] [dict get $taps $branch] $length $hops $band] {
    set cell [htree_cell clk_htree_${branch}_$stage $htree_inverter $point]
    htree_net clk_hop_${branch}_$stage $previous [list [$cell findITerm A]]
    set previous $cell
    incr stage
  }
  set name [expr {$branch eq "top" ? "clk_top_tap" : "clk_htree_${branch}_tap"}]
  set tap [htree_cell $name $htree_inverter [dict get $taps $branch]]
  htree_net clk_hop_${branch}_$stage $previous [list [$tap findITerm A]]
  if {$branch ne "top"} {
    htree_net clk_hop_${branch}_pin $tap [list [[$block findInst $branch] findITerm core_clk]]
  }
}
htree_net clk_hop_centre $driver $branch_inputs

# the top's tree hangs on its tap
set top_tap [$block findInst clk_top_tap]
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$top_tap findITerm Y] connect $top_net
foreach inst $top_roots {
  [$inst findITerm A] connect $top_net
}

# the other cells give way to the tree
detailed_placement
check_placement -verbose
set ndr_layers [string map {- :} $htree_layers]
# the rule doubles the spacing alone: M6 and M7 have no width between 0.032 and 0.16 um in their
# width table, so the router dropped a doubled width, and the spacing with it, and the taps then
# spread over 31 ps with their neighbours' coupling
create_ndr -name htree -spacing [list $ndr_layers *2]
foreach net $htree_nets {
  assign_ndr -ndr htree -net [$net getName]
}
global_connect
puts "clock: [llength $htree_cells] cells and [llength $htree_nets] nets in the H-tree"

estimate_parasitics -placement

# the top's registers wait behind its tap, one delay buffer at a time, until their mean meets the
# partitions' registers at the fast corner, where hold binds. The top's LVT tree scales less than the
# partitions' RVT trees between the corners, so met at the slow corner it stood 13 to 17 ps after them
# at the fast one, on every path from a partition into the top. Flat skew at the slow corner spans
# both levels' registers, and the routed plane puts the top's another 18 ps ahead of the partitions'
# there than this estimate does (run P21), so a smaller buffer is added while the top's registers
# stand more than clock_slow_lead before the partitions' at the slow corner.
set padding 0
set tail $top_tap
while 1 {
  set gap [expr {[partition_mean fast] - [top_mean fast]}]
  set lead [expr {[partition_mean slow] - [top_mean slow]}]
  puts [format "clock: top registers %+.1f ps from the partitions' at the fast corner and %+.1f ps at the slow one behind %d delay buffers" [expr {-$gap}] [expr {-$lead}] $padding]
  if {$gap >= $clock_padding_step / 2} {
    set master $clock_padding_buffer
  } elseif {$lead > $clock_slow_lead} {
    set master $clock_fine_padding_buffer
  } else {
    break
  }
  incr padding
  set delay [htree_cell clk_top_delay_$padding $master [list [expr {$centre_x + 2.0 + 1.5 * $padding}] [lindex [dict get $taps top] 1]]]
  set inner [odb::dbNet_create $block clk_top_delayed_$padding]
  $inner setSigType CLOCK
  [$tail findITerm Y] disconnect
  [$tail findITerm Y] connect $inner
  [$delay findITerm A] connect $inner
  [$delay findITerm Y] connect $top_net
  set tail $delay
  global_connect
  estimate_parasitics -placement
}

# repair leaves the tree above the top's own alone
set_dont_touch [lmap inst $htree_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net $htree_nets { get_nets [$net getName] }]

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# setup only. Hold is repaired on global routes and again once routed: placement's estimates put the
# top's registers 8 ps after the partitions' at the fast corner where the routed tree has them 9 ps
# before, and hold repaired here took 9,800 buffers, many of them on the wrong side.
repair_timing -setup -setup_margin 55
plane_strip_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_taps $build/reports/cts.taps.rpt
plane_report_slacks $build/reports/cts.slacks.rpt
report_clock_skew > $build/reports/cts.skew.rpt
foreach corner [flow_corners] {
  report_clock_skew -scene $corner >> $build/reports/cts.skew.rpt
  report_clock_latency -scene $corner >> $build/reports/cts.skew.rpt
}
report_stage cts
save_stage cts
