# Scan chains stitched by location after global placement

# The clock tree of a flop is the first cell on its clock path that is neither a buffer,
# an inverter nor a clock gate: the clock mux at the root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc port_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in the order of a walk from (x, y) that steps to the nearest flop left on its own
# tree, and to the nearest flop of another tree only when its own has none left.
proc tour {flops tree_of x y} {
  set left [dict create]
  foreach flop $flops {
    dict lappend left [dict get $tree_of $flop] $flop
  }
  set order {}
  set tree ""
  while {[dict size $left] > 0} {
    if {[dict exists $left $tree]} {
      set candidates [dict get $left $tree]
    } else {
      set candidates [concat {*}[dict values $left]]
    }
    set nearest ""
    foreach flop $candidates {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set next $flop
      }
    }
    lappend order $next
    lassign [$next getLocation] x y
    set tree [dict get $tree_of $next]
    set rest [lsearch -all -inline -not -exact [dict get $left $tree] $next]
    if {[llength $rest] > 0} {
      dict set left $tree $rest
    } else {
      dict unset left $tree
    }
  }
  return $order
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
# A level's own chains may start above index 0 where its ports also carry a block's.
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)] && $::env(SCAN_FIRST_CHAIN) ne ""} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}

# Scan flops by clock tree
set trees [dict create]
set tree_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root $inst]
    dict lappend trees $root $inst
    dict set tree_of $inst $root
  }
}

set chains {}
if {[dict size $trees] <= $chain_count} {
  # Chains per tree in proportion to its flops, at least one each. No chain crosses from
  # one tree to another, so none needs a lockup latch.
  set total 0
  dict for {root flops} $trees { incr total [llength $flops] }
  set shares {}
  set left $chain_count
  set order [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {root flops} $trees { list $root $flops }]]
  set remaining [llength $order]
  foreach entry $order {
    lassign $entry root flops
    incr remaining -1
    set share [expr {max(1, min($left - $remaining, round(double($chain_count) * [llength $flops] / $total)))}]
    if {$remaining == 0} { set share $left }
    lappend shares $root $share
    incr left -$share
  }

  # Each tree's flops are cut into horizontal stripes of equal count, one per chain. A chain
  # runs west along the lower half of its stripe and back east along the upper half, so
  # both its ends are at the east edge, where the scan pins are.
  dict for {root share} $shares {
    set flops [lsort -command by_y [dict get $trees $root]]
    set size [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set start 0} {$start < [llength $flops]} {incr start $size} {
      set stripe [lrange $flops $start [expr {$start + $size - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set west [lsort -decreasing -command by_x [lrange $stripe 0 [expr {$half - 1}]]]
      set east [lsort -increasing -command by_x [lrange $stripe $half end]]
      lappend chains [concat $west $east]
    }
  }
} else {
  # Chains across trees
  # With more trees than chains, every scan flop is cut into horizontal bands of equal
  # count, one per chain, and the bands go to the chains in the order of their scan_in
  # pins from south to north. A chain walks its band from the scan_in pin and keeps to
  # one tree until that tree's flops in the band are used up, so that it changes trees
  # as seldom as the walk allows. The walk takes time in the square of a band's flops,
  # which suits the top's two thousand but would not suit a partition.
  set flops [lsort -command by_y [concat {*}[dict values $trees]]]
  set pins {}
  for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
    lappend pins [list $index [lindex [port_center $block "scan_in\[$index\]"] 1]]
  }
  set size [expr {[llength $flops] / $chain_count}]
  set longer [expr {[llength $flops] % $chain_count}]
  set start 0
  set band_of [dict create]
  foreach pin [lsort -integer -index 1 $pins] {
    set index [lindex $pin 0]
    set band [lrange $flops $start [expr {$start + $size + ($longer > 0) - 1}]]
    incr start [llength $band]
    incr longer -1
    dict set band_of $index [tour $band $tree_of {*}[port_center $block "scan_in\[$index\]"]]
  }
  set chains [lmap index [lsort -integer [dict keys $band_of]] { dict get $band_of $index }]
}

# Stitching: scan_in[i] to the first SI, each QN to the next SI, and the last QN to
# scan_out[i] through the buffer or tie that the RTL's constant left at that port.
# Where the next flop is on another tree, the QN goes through a lockup latch that is
# clocked with the flop before it and open while that clock is low. The next flop then
# still gets the old bit when its own clock rises later than the first tree's.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index $first_chain
set latch_count 0
foreach chain $chains {
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "scan: chain $index would end on the synchronizer stage [[lindex $chain end] getName]"
  }
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $previous
  }
  set chain_trees {}
  set lockups {}
  set previous_flop ""
  foreach flop $chain {
    set tree [dict get $tree_of $flop]
    if {$previous_flop ne "" && $tree ne [dict get $tree_of $previous_flop]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_[llength $lockups]"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_flop getLocation] x y
      $latch setLocation [expr {$x + [[$previous_flop getMaster] getWidth]}] $y
      $latch setPlacementStatus PLACED
      set group [$previous_flop getGroup]
      if {$group ne "NULL"} { $group addInst $latch }
      lappend lockups [format "lockup %s: chain %d, after %s (tree %s), before %s (tree %s), at (%.2f, %.2f) um" \
        [$latch getName] $index [$previous_flop getName] [dict get $tree_of $previous_flop] \
        [$flop getName] $tree [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$tree ni $chain_trees} { lappend chain_trees $tree }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }

  set out_net [$out_term getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $out_net} { $iterm disconnect }
      }
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
  }
  lassign [[lindex $chain end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  if {[llength $chain_trees] == 1} {
    puts $report "chain $index: [llength $chain] flops on the tree of [lindex $chain_trees 0]"
  } else {
    set latches [expr {[llength $lockups] == 1 ? "latch" : "latches"}]
    puts $report "chain $index: [llength $chain] flops on the trees of [join $chain_trees {, }],\
      with [llength $lockups] lockup $latches"
  }
  foreach line $lockups { puts $report $line }
  incr latch_count [llength $lockups]
  incr index
}
close $report
if {[llength $chains] != $chain_count} {
  error "scan: [llength $chains] chains stitched, $chain_count wanted"
}

# Ties whose loads have all gone
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 0} {
      set used 1
    }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

global_connect
puts "scan: [llength $chains] chains stitched from chain $first_chain,\
  [join [lmap chain $chains {llength $chain}] { }] flops, $latch_count lockup latches"
