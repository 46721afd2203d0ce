# each plain flop takes the scan flop of the same drive, keeping name, place and nets
proc scan_swap_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old -> drive flavor]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# the port's own net, after the cell that drove it (the tie in the source) is taken off
proc scan_free_output {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      scan_remove_if_unread $inst
    }
  }
  return $net
}

proc scan_remove_if_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers 0
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; incr drivers } else { incr readers }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0 && $drivers == 1} {
      scan_remove_if_unread $driver
    }
  }
}

# chains by location: flops in strips from west to east, one chain a strip, each strip in a
# serpentine from north to south. A chain that would end on a synchronizer's first stage is
# ended one flop earlier, and that flop moves to the start of the next chain. Spare flops stay
# off the chains.
proc scan_stitch {chain_count scan_in scan_out clock_port lockup_master {avoid_last {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set band [expr {4 * [$block getDbUnitsPerMicron]}]

  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {$c * $total / $chain_count}]
    set last [expr {($c + 1) * $total / $chain_count - 1}]
    set strip {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {-$y / $band}]
      set key [expr {($row % 2) ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]
    lappend chains [lmap item $strip { lindex $item 0 }]
  }

  for {set c 0} {$c < $chain_count - 1} {incr c} {
    set chain [lindex $chains $c]
    while {[scan_is_avoided [lindex $chain end] $avoid_last]} {
      set moved [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      lset chains [expr {$c + 1}] [linsert [lindex $chains [expr {$c + 1}]] 0 $moved]
    }
    lset chains $c $chain
  }
  set chain [lindex $chains end]
  while {[scan_is_avoided [lindex $chain end] $avoid_last]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  lset chains end $chain

  set clock_net [[$block findBTerm $clock_port] getNet]
  set lockup [$db findMaster $lockup_master]
  for {set c 0} {$c < $chain_count} {incr c} {
    set previous [[$block findBTerm "$scan_in\[$c\]"] getNet]
    foreach inst [lindex $chains $c] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
      }
      set previous [$qn getNet]
    }
    set latch [odb::dbInst_create $block $lockup scan_lockup_$c]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $previous
    [$latch findITerm Q] connect [scan_free_output "$scan_out\[$c\]"]
    set last [lindex $chains $c end]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "scan: chain $c has [llength [lindex $chains $c]] flops, ends at [$last getName]"
  }
  return $chains
}

proc scan_is_avoided {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
