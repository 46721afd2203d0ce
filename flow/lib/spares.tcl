# spare cell groups for metal-only changes

proc spare_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / 1e6}
}

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 0 }
  expr {![string match spare_* [$inst getName]]}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# boxes that no spare may stand in: fences, placement blockages and blocks with their halo
proc spare_keepouts {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare_is_free {x y keepouts core} {
  lassign $core x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { return 0 }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { return 0 }
  }
  return 1
}

# the points of a square grid of the given pitch around a centre, nearest first, that are free
proc spare_points_near {centre pitch count keepouts core} {
  lassign $centre cx cy
  set points {}
  for {set ring 0} {[llength $points] < 4 * $count && $ring < 200} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set x [expr {$cx + $i * $pitch}]
        set y [expr {$cy + $j * $pitch}]
        if {[spare_is_free $x $y $keepouts $core]} {
          lappend points [list $x $y [expr {hypot($x - $cx, $y - $cy)}]]
        }
      }
    }
  }
  lrange [lsort -real -index 2 $points] 0 [expr {$count - 1}]
}

# the median of the logic cells of a unit, by name
proc spare_unit_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]] || ![spare_is_logic $inst]} continue
    lassign [spare_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "spares: no cells match $pattern"
  }
  set middle [expr {[llength $xs] / 2}]
  list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# one group: its cells in three rows about a point, every input on the group's tie cell and each
# flop's clock on the given net. Spares keep their place and size from here on.
proc spare_group {index point group tie_master clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set prefix [format spare_g%03d $index]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  set cells [list $tie]
  foreach {master_name count} $group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: the library has no $master_name"
    }
    regexp {^([A-Za-z0-9]+?)(x|xp)[0-9]} $master_name -> kind
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$i]
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {[$term getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  lassign $point x y
  set rows 3
  set widths [lrepeat $rows 0]
  foreach inst $cells {
    set shortest 0
    for {set r 1} {$r < $rows} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $shortest]} { set shortest $r }
    }
    $inst setLocation [expr {round($x + [lindex $widths $shortest])}] [expr {round($y + ($shortest - 1) * $row)}]
    $inst setPlacementStatus PLACED
    lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex [$inst getLocation] 0] - [tcl::mathfunc::max {*}$widths] / 2}] [lindex [$inst getLocation] 1]
    if {![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $cells
}

# groups for about the given share of the final cell area. A count goes beside each named unit
# first, within the pitch's grid about its median, and the rest follow the logic's density in
# bins, with the named units' cells weighted.
proc spare_insert {share growth group tie_master clock_net bin pitch near focus halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  set keepouts [spare_keepouts [expr {round($halo * $dbu)}]]

  set group_area [spare_area [$db findMaster $tie_master]]
  foreach {master_name count} $group {
    set group_area [expr {$group_area + $count * [spare_area [$db findMaster $master_name]]}]
  }
  set logic_area 0.0
  foreach inst [$block getInsts] {
    if {[spare_is_logic $inst]} {
      set logic_area [expr {$logic_area + [spare_area [$inst getMaster]]}]
    }
  }
  set total [expr {round($share * $logic_area * $growth / $group_area)}]
  puts [format "spares: %d groups of %.3f um2 for %.1f um2 of logic" $total $group_area $logic_area]

  # beside the named units
  set points {}
  set near_total 0
  foreach {pattern count} $near {
    set centre [spare_unit_centre $pattern]
    foreach point [spare_points_near $centre [expr {round($pitch * $dbu)}] $count $keepouts $core] {
      lappend points [lrange $point 0 1]
    }
    incr near_total $count
  }

  # the rest by weighted density, sampled at even steps along the bins in a serpentine
  set size [expr {round($bin * $dbu)}]
  set weights {}
  set sums {}
  foreach inst [$block getInsts] {
    if {![spare_is_logic $inst] || [$inst getGroup] ne "NULL"} continue
    lassign [spare_centre $inst] x y
    set key [list [expr {($x - [lindex $core 0]) / $size}] [expr {($y - [lindex $core 1]) / $size}]]
    set weight [spare_area [$inst getMaster]]
    foreach {pattern factor} $focus {
      if {[regexp $pattern [$inst getName]]} { set weight [expr {$weight * $factor}]; break }
    }
    if {![dict exists $weights $key]} { dict set weights $key 0.0 }
    dict set weights $key [expr {[dict get $weights $key] + $weight}]
    if {![dict exists $sums $key]} { dict set sums $key {0 0 0} }
    lassign [dict get $sums $key] sx sy sw
    dict set sums $key [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
  }
  set order {}
  dict for {key weight} $weights {
    lassign $key i j
    lappend order [list $key $i [expr {$i % 2 ? -$j : $j}] $weight]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
  set remaining [expr {$total - [llength $points]}]
  set weight_total [tcl::mathop::+ {*}[lmap item $order { lindex $item 3 }]]
  set step [expr {$weight_total / max($remaining, 1)}]
  set next [expr {$step / 2}]
  set running 0.0
  foreach item $order {
    lassign $item key i j weight
    set running [expr {$running + $weight}]
    set in_bin 0
    while {$running >= $next && $remaining > 0} {
      lassign [dict get $sums $key] sx sy sw
      set centre [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
      set candidates [spare_points_near $centre [expr {round($pitch * $dbu)}] [expr {$in_bin + 1}] $keepouts $core]
      lappend points [lrange [lindex $candidates end] 0 1]
      incr in_bin
      incr remaining -1
      set next [expr {$next + $step}]
    }
  }

  set index 0
  foreach point $points {
    spare_group $index $point $group $tie_master $clock_net
    incr index
  }
  puts "spares: $index groups placed, $near_total beside named units"
  return $index
}

# spares by master, and where they stand against the logic
proc spare_report {file region near radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set size [expr {round($region * $dbu)}]
  set out [open $file w]

  set masters {}
  set spare_count 0
  set spare_area 0.0
  set logic_count 0
  set logic_area 0.0
  set taps_area 0.0
  set macro_area 0.0
  set regions {}
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [spare_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps_area [expr {$taps_area + $area}]
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    lassign [spare_centre $inst] x y
    set key [list [expr {($x - [$core_box xMin]) / $size}] [expr {($y - [$core_box yMin]) / $size}]]
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
      dict incr masters [$master getName]
      if {[string match *_tie [$inst getName]]} {
        dict lappend groups [lindex [split [$inst getName] _] 1] [list $x $y]
        dict incr regions [concat $key groups]
      }
      continue
    }
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    if {![dict exists $regions [concat $key logic]]} { dict set regions [concat $key logic] 0.0 }
    dict set regions [concat $key logic] [expr {[dict get $regions [concat $key logic]] + $area}]
  }

  puts $out "spare cells by master"
  puts $out [format "  %-24s %6s %10s" master count "area um2"]
  dict for {name count} [lsort -stride 2 -index 0 $masters] {
    puts $out [format "  %-24s %6d %10.2f" $name $count [expr {$count * [spare_area [[ord::get_db] findMaster $name]]}]]
  }
  puts $out [format "  %-24s %6d %10.2f" total $spare_count $spare_area]
  puts $out [format "groups %d" [dict size $groups]]
  puts $out ""
  puts $out [format "cells without spares %d, %.1f um2" $logic_count $logic_area]
  puts $out [format "cells with spares %d, %.1f um2, spares %.2f%% of the cell area" \
    [expr {$logic_count + $spare_count}] [expr {$logic_area + $spare_area}] \
    [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]]
  set core_area [expr {([$core_box dx] / double($dbu)) * ([$core_box dy] / double($dbu))}]
  puts $out [format "utilization with taps and blocks: without spares %.2f%%, with spares %.2f%%" \
    [expr {100.0 * ($logic_area + $taps_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($logic_area + $spare_area + $taps_area + $macro_area) / $core_area}]]
  puts $out ""

  foreach {pattern count} $near {
    lassign [spare_unit_centre $pattern] cx cy
    set within 0
    dict for {name points} $groups {
      lassign [lindex $points 0] x y
      if {hypot($x - $cx, $y - $cy) <= $radius * $dbu} { incr within }
    }
    puts $out [format "groups within %.0f um of the median of %s (%.1f, %.1f): %d" $radius $pattern \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $within]
  }
  puts $out ""

  puts $out "logic and spare groups by region of [format %.0f $region] um, from the core's lower left corner"
  puts $out [format "  %-12s %10s %8s %7s %8s" region "logic um2" "logic %" groups "groups %"]
  set keys {}
  dict for {key value} $regions {
    lappend keys [lrange $key 0 1]
  }
  foreach key [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $keys]]] {
    set logic [expr {[dict exists $regions [concat $key logic]] ? [dict get $regions [concat $key logic]] : 0.0}]
    set count [expr {[dict exists $regions [concat $key groups]] ? [dict get $regions [concat $key groups]] : 0}]
    puts $out [format "  %-12s %10.1f %8.2f %7d %8.2f" "x[lindex $key 0] y[lindex $key 1]" $logic \
      [expr {100.0 * $logic / $logic_area}] $count [expr {100.0 * $count / max(1, [dict size $groups])}]]
  }
  close $out
}

# every spare with its master, place and orientation, to show that no later step moved, resized or
# removed one
proc spare_list {file} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set out [open $file w]
  puts $out [join [lsort $lines] \n]
  close $out
  return [llength $lines]
}

proc spare_check {stage} {
  global build
  set count [spare_list $build/reports/$stage.spares.list]
  set reference $build/reports/spares.spares.list
  if {$count == 0 || $stage eq "spares"} {
    puts "spares: $count after $stage"
    return
  }
  set before [read [open $reference]]
  set after [read [open $build/reports/$stage.spares.list]]
  if {$before ne $after} {
    error "spares: $stage changed the spare cells (see $build/reports/$stage.spares.list)"
  }
  puts "spares: $count after $stage, as placed"
}
