source flow/lib/scan.tcl

# the clock port that a register's clock pin reaches back to, through buffers, inverters and clock gates
proc plane_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# the port's net, made if the port has none
proc plane_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]]
    $port connect $net
  }
  return $net
}

# the scan flops whose clock reaches back to the port, less spares and the flops named in skip
proc plane_scan_flops {clock_port {skip {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[dict exists $skip [$inst getName]] || [plane_clock_port $inst] ne $clock_port} continue
    lappend flops $inst
  }
  return $flops
}

# the flops in turn from a net, ended by a lockup latch of the clock beside the last flop
proc plane_scan_link {chain previous flops clock_port lockup_master} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
    }
    set previous [$qn getNet]
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  [$latch findITerm D] connect $previous
  lassign [[lindex $flops end] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# one chain through the given flops of one clock, by location: columns of the given width from
# west to east, each in a serpentine. The chain ends on a lockup latch of its own clock and on no
# synchronizer's first stage, and each of its ports gets a buffer.
proc plane_scan_stitch {chain clock_port flops column lockup_master port_buffer avoid_last} {
  set block [ord::get_db_block]
  set width [expr {round($column * [$block getDbUnitsPerMicron])}]
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {$x / $width}]
    lappend placed [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
  }
  set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $placed]] { lindex $flop 0 }]
  while {[scan_is_avoided [lindex $order end] $avoid_last]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set latch [plane_scan_link $chain [plane_port_net "scan_in\[$chain\]"] $order $clock_port $lockup_master]
  set output [scan_free_output "scan_out\[$chain\]"]
  [$latch findITerm Q] connect $output

  # port buffers at the pins
  foreach {net name} [list [plane_port_net "scan_in\[$chain\]"] scan_in_${chain} $output scan_out_${chain}] {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port \
      -net_name ${name}_buffered -location $point
  }
  puts "scan: chain $chain on $clock_port has [llength $order] flops, ends at [[lindex $order end] getName]"
  return $order
}

# the partition's chain lengths from its placement report, {chain length}
proc plane_port_chain_lengths {file} {
  set channel [open $file]
  set lengths {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+): (\d+) flops$} $line -> chain length]} { dict set lengths $chain $length }
  }
  close $channel
  if {![dict size $lengths]} { error "scan: no chain lengths in $file" }
  return $lengths
}

# the partition chains between scan_in and scan_out of one chain, {instance chain} from the first,
# followed back from the output through buffers and inverters
proc plane_chain_segments {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set segments {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      if {"scan_in\[$chain\]" ni [lmap port [$net getBTerms] { $port getName }]} {
        error "scan: chain $chain reaches back to [$net getName], which no cell drives"
      }
      return $segments
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
        error "scan: chain $chain reaches back to [$inst getName]/[[$driver getMTerm] getName]"
      }
      set segments [linsert $segments 0 [list $inst $inner]]
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      error "scan: chain $chain reaches back to [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# a tail of the given length between a partition's scan output pin and what the pin drove, ended
# by a lockup latch of the clock: the candidates nearest the pin, in turn each the nearest to the
# last, and on no synchronizer's first stage at the end.
proc plane_scan_tail {chain pin candidates length clock_port lockup_master avoid_last} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach inst $candidates {
    lassign [$inst getLocation] flop_x flop_y
    lappend near [list $inst [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
  }
  if {$length < 1 || $length > [llength $near]} {
    error "scan: chain $chain needs a tail of $length flops, from [llength $near] left"
  }
  set left [lmap item [lrange [lsort -integer -index 1 $near] 0 [expr {$length - 1}]] { lindex $item 0 }]

  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [[lindex $left $i] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend order [lindex $left $best]
    lassign [[lindex $left $best] getLocation] x y
    set left [lreplace $left $best $best]
  }
  while {[scan_is_avoided [lindex $order end] $avoid_last]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # the pin's loads and ports move behind the latch
  set net [$pin getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set ports [$net getBTerms]
  foreach load $loads { $load disconnect }
  foreach port $ports { $port disconnect }
  set latch [plane_scan_link $chain $net $order $clock_port $lockup_master]
  set output [odb::dbNet_create [ord::get_db_block] scan_tail_$chain]
  [$latch findITerm Q] connect $output
  foreach load $loads { $load connect $output }
  foreach port $ports { $port connect $output }
  return $order
}

# midway between the early and late rising arrival at a pin, at one corner
proc mid_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock: no arrival of core_clk at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# the partition's own insertion at a corner, midway between its view's shortest and longest clock
# tree path, at the slew that the tap sees
proc partition_insertion {corner slew} {
  foreach lib $::env(FLOW_LIBS_$corner) {
    if {[string match *$::partition_master* [file tail $lib]]} { set file $lib }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pin [string first "pin(\"core_clk\")" $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $pin]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set time [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set time [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# mean rising arrival at the top's registers of core_clk, at one corner
proc top_mean {corner} {
  set macros [lmap inst [block_instances] { $inst getName }]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# the partitions' registers sit the partition's own insertion behind their taps
proc partition_mean {corner} {
  set sum 0.0
  foreach macro [block_instances u_port*] {
    set pin [$macro getName]/core_clk
    set slew [get_property [get_pins $pin] [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]]
    set sum [expr {$sum + [mid_arrival $pin $corner] + [partition_insertion $corner $slew]}]
  }
  return [expr {$sum / [llength [block_instances u_port*]]}]
}

# the nine taps' arrivals and the registers' means at both corners
proc report_taps {file} {
  set pins [list clk_top_tap/Y]
  foreach macro [block_instances u_port*] {
    lappend pins [$macro getName]/core_clk
  }
  set out [open $file w]
  foreach corner [flow_corners] {
    set times {}
    foreach pin $pins {
      set time [mid_arrival $pin $corner]
      lappend times $time
      puts $out [format "%-6s %-16s %.1f ps" $corner $pin $time]
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $out [format "%-6s taps %d  %.1f to %.1f ps  spread %.1f ps  target 20.0 ps" $corner [llength $times] $least $most [expr {$most - $least}]]
    puts $out [format "%-6s top registers mean %.1f ps, partitions' registers mean %.1f ps" $corner \
      [top_mean $corner] [partition_mean $corner]]
  }
  close $out
}

# the cells on each link port's path to its partition: the port's buffer and whatever repair has put
# beside it. Repair's new cells join no group and were legalised in the band, across the partition
# from their pin, so every one joins the strips' fence before the cells are placed again. A cell that
# joins is first moved into its port's strip, at the port's x: left where repair put it, over a
# partition, the legaliser took it to the nearest site of the fence, which for hold buffers of north
# link inputs lay in the south strip, 260 um from their port, and cost those paths up to 170 ps.
proc plane_strip_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup strips]
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set die [$block getDieArea]
  set south_bottom [$die yMax]
  set north_top [$die yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set south_bottom [expr {min($south_bottom, [$box yMin])}]
    } else {
      set north_top [expr {max($north_top, [$box yMax])}]
    }
  }
  set joined 0
  foreach port [$block getBTerms] {
    if {![string match lnk* [$port getName]]} continue
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {([$pin yMin] + [$pin yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2} {
      set strip_y [expr {($north_top + [$die yMax]) / 2 - $site_height / 2}]
    } else {
      set strip_y [expr {([$die yMin] + $south_bottom) / 2 - $site_height / 2}]
    }
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set signals {}
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL"} { lappend signals $other }
        }
        if {[llength $signals] != 2} continue
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth] / 2}] $strip_y
          incr joined
        }
        foreach other $signals {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net} { lappend nets [$other getNet] }
        }
      }
    }
  }
  puts "strips: $joined cells joined the fence"
}

# worst setup and hold over every path group at each corner, {corner {setup S hold H}}
proc plane_slacks {} {
  set found {}
  foreach corner [flow_corners] {
    foreach {side name} {max setup min hold} {
      with_output_to_variable text { report_checks -path_delay $side -scene $corner -format end -group_path_count 1 -digits 1 }
      set slacks [lmap {line slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \([A-Z]+\)} $text] { set slack }]
      dict set found $corner $name [tcl::mathfunc::min {*}$slacks]
    }
  }
  return $found
}

proc plane_report_slacks {file} {
  set out [open $file w]
  dict for {corner slacks} [plane_slacks] {
    dict for {name slack} $slacks {
      puts $out [format "%-6s %-6s %s" $corner $name $slack]
    }
  }
  close $out
}

proc plane_worst_hold {} {
  tcl::mathfunc::min {*}[lmap {corner slacks} [plane_slacks] { dict get $slacks hold }]
}

# where a layout must be routed again after an edit: every signal and clock net of a cell that is new,
# moved or of another master than in the snapshot that plane_cell_snapshot took
proc plane_cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $snapshot
}

proc plane_unroute_changed {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $snapshot [$inst getName]] && [dict get $snapshot [$inst getName]] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets taken up for routing again"
}
