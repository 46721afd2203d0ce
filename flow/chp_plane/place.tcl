source flow/chp_plane/setup.tcl

set stage $::env(STAGE)

# a fence that only its group's cells may enter, from boxes in database units
proc fence {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "fence $name: [llength $cells] cells"
}

if {$stage eq "place_gp"} {
  load_stage pdn
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]

  # a buffer at every port; scan_en and test_mode are under case analysis, which buffer_ports leaves out
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
  foreach port {scan_en test_mode} {
    insert_buffer -net [[$block findBTerm $port] getNet] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${port}_input -net_name ${port}_buffered
  }

  # band and strips from the partitions
  set north_east 0
  set clock_x 0.0
  foreach macro [block_instances u_port*] {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
      set south_bottom [$box yMin]
      set band_bottom [$box yMax]
    } else {
      set band_top [$box yMin]
      set north_top [$box yMax]
      set north_east [expr {max($north_east, [$box xMax])}]
    }
    set pin [[$macro findITerm core_clk] getBBox]
    set clock_x [expr {$clock_x + ([$pin xMin] + [$pin xMax]) / 2.0 / 8}]
  }

  # the link ports' buffers stand alone in the strips between the partitions and the die
  # edge; without the fence the placer spills band logic into the strips.
  set link_buffers {}
  foreach port [$block getBTerms] {
    if {![string match lnk* [$port getName]]} continue
    foreach iterm [[$port getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} { lappend link_buffers [$iterm getInst] }
    }
  }
  fence strips [list [list [$die xMin] [$die yMin] [$die xMax] $south_bottom] \
    [list [$die xMin] $north_top $north_east [$die yMax]]] $link_buffers

  # Each link buffer stands under its die pin, in the middle of the strip, and is held there through
  # global placement, to be legalized from there. Spread over the strip by the placer's density, the
  # buffers stood a median 14.9 um from their pins, and the link nets' runs along the strip took up to
  # 79% of its horizontal tracks.
  foreach port [$block getBTerms] {
    if {![string match lnk* [$port getName]]} continue
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] > ([$die yMin] + [$die yMax]) / 2} {
      set strip_y [expr {($north_top + [$die yMax] - $row) / 2}]
    } else {
      set strip_y [expr {([$die yMin] + $south_bottom - $row) / 2}]
    }
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth] / 2}] $strip_y
      $inst setPlacementStatus FIRM
    }
  }

  # the centre fence stays off. It packs the centre units and their logic at the fence's density
  # and piles their neighbours against its edges while the rest of the band stays empty, and
  # detailed routing then left 102,430 violations there.
  if {$centre_fence} {
    # the serializer, arbiter, merge unit, crossbar scheduler and register file stand around the centre of the
    # partitions' clock pins, in a box of the band as wide as their cells need at the centre's
    # density. Left alone, the placer spreads them over the whole band.
    set centre_cells {}
    foreach inst [$block getInsts] {
      if {[regexp {^(u_serializer|u_req_arb|u_merge|u_xbar_sched|u_csr)\.} [$inst getName]]} { lappend centre_cells $inst }
    }

    # their logic, which flat synthesis leaves unnamed, goes with them: every cell in the fan-in of
    # their cells back to registers, ports and cells of other fences. Outside the fence it would fill
    # the band under the notch, from where 9,500 nets had to cross into the west leg.
    set claimed {}
    foreach inst $centre_cells {
      dict set claimed [$inst getName] 1
    }
    set queue $centre_cells
    while {[llength $queue]} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $claimed [$source getName]] || [$master isBlock] || [$source getGroup] ne "NULL"} continue
          if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
          dict set claimed [$source getName] 1
          lappend centre_cells $source
          lappend queue $source
        }
      }
    }
    set centre_area 0.0
    foreach inst $centre_cells {
      set master [$inst getMaster]
      set centre_area [expr {$centre_area + [$master getWidth] * double([$master getHeight])}]
    }
    # the fence leaves a window at the centre itself, where the clock trunk branches and its
    # buffers, which join no group, must find sites.
    set half_width [expr {round($centre_area / $centre_density / ($band_top - $band_bottom) / 2)}]
    set half_window [expr {round($clock_window * [$block getDbUnitsPerMicron] / 2)}]
    set x [expr {round($clock_x)}]
    puts [format "centre at x = %.1f um, %.1f um wide" [expr {$clock_x / [$block getDbUnitsPerMicron]}] \
      [expr {2.0 * $half_width / [$block getDbUnitsPerMicron]}]]
    fence centre [list [list [expr {$x - $half_width - $half_window}] $band_bottom [expr {$x - $half_window}] $band_top] \
      [list [expr {$x + $half_window}] $band_bottom [expr {$x + $half_width + $half_window}] $band_top]] $centre_cells
  }

  # each partition's FWD registers and its crossbar output registers stand in the band along
  # its crossbar edge. The placer would otherwise gather the eight output multiplexers into one
  # crossbar east of the centre. An output register's destination is its bit's share of the
  # flattened array.
  set family_bits {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_xbar\.(xout_\w+)\\?\[(\d+)\\?\]} [$inst getName] -> family index]} { dict incr family_bits $family }
  }
  for {set k 0} {$k < 8} {incr k} { set port_cells($k) {} }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_bcast\.g_port\\?\[(\d)\\?\]\.} $name -> k]} {
      lappend port_cells($k) $inst
    } elseif {[regexp {^u_xbar\.(xout_\w+)\\?\[(\d+)\\?\]} $name -> family index]} {
      lappend port_cells([expr {$index / ([dict get $family_bits $family] / 8)}]) $inst
    }
  }
  set depth [expr {$port_rows * $row}]
  for {set k 0} {$k < 8} {incr k} {
    set box [[$block findInst u_port$k] getBBox]
    if {$k < 5} {
      set edge [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
      set edge [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
    fence port_$k [list $edge] $port_cells($k)
  }

  # routability-driven as well: with the band at 60 um the last overflow of global routing is a few
  # crowded spots at the partitions' pin edges, which its cell inflation spreads
  global_placement -timing_driven -routability_driven -density $place_density
  foreach inst $link_buffers { $inst setPlacementStatus PLACED }

  # chains through the partitions, as the RTL wires them, and the partition flops on each
  set port_lengths [plane_port_chain_lengths $scan_port_chains]
  set core_flops [plane_scan_flops core_clk]
  set total [llength $core_flops]
  foreach chain $scan_tail_chains {
    set segments($chain) [plane_chain_segments $chain]
    set through($chain) 0
    foreach segment $segments($chain) {
      incr through($chain) [dict get $port_lengths [lindex $segment 1]]
    }
    incr total $through($chain)
  }

  # each takes a tail of the top's core_clk flops nearest its last partition's scan output, so
  # that it and the top's own core_clk chain come out of one length
  set shares [expr {[llength $scan_tail_chains] + 1}]
  set taken {}
  set index 0
  foreach chain $scan_tail_chains {
    set share [expr {($index + 1) * $total / $shares - $index * $total / $shares}]
    incr index
    lassign [lindex $segments($chain) end] macro inner
    set candidates [lmap inst $core_flops { expr {[dict exists $taken [$inst getName]] ? [continue] : $inst} }]
    set tail [plane_scan_tail $chain [$macro findITerm "scan_out\[$inner\]"] $candidates \
      [expr {$share - $through($chain)}] core_clk $lockup_master $scan_avoid_last]
    foreach inst $tail {
      dict set taken [$inst getName] 1
    }
    set route [lmap segment $segments($chain) { string cat [[lindex $segment 0] getName] : [lindex $segment 1] }]
    puts "scan: chain $chain through $route with $through($chain) flops, then [llength $tail] top flops,\
      ends at [[lindex $tail end] getName]"
  }

  # the rest by location, one chain for each of the top's clocks
  foreach {chain clock} $scan_chains {
    plane_scan_stitch $chain $clock [plane_scan_flops $clock $taken] $scan_strip $lockup_master \
      $scan_port_buffer $scan_avoid_last
  }
  puts [format "scan: %d core_clk flops in %d chains, %.1f a chain" $total $shares [expr {double($total) / $shares}]]
  global_connect

  report_stage place_gp
  save_stage place_gp
}

if {$stage eq "place_dp"} {
  load_stage place_gp
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $signal_layers
  estimate_parasitics -placement

  repair_design
  plane_strip_cells
  detailed_placement
  repair_timing -setup
  plane_strip_cells
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  report_stage place_dp
  save_stage place_dp
}
