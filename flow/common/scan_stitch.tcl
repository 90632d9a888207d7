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

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Scan flops by clock tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend trees [clock_root $inst] $inst
  }
}
if {[dict size $trees] > $chain_count} {
  error "scan: [dict size $trees] clock trees and $chain_count chains; chains that cross trees need lockup latches"
}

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
set chains {}
dict for {root share} $shares {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [dict get $trees $root]]
  set size [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set start 0} {$start < [llength $flops]} {incr start $size} {
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set by_x {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}}
    set west [lsort -decreasing -command $by_x [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -increasing -command $by_x [lrange $stripe $half end]]
    lappend chains $root [concat $west $east]
  }
}

# Stitching: scan_in[i] to the first SI, each QN to the next SI, and the last QN to
# scan_out[i] through the buffer or tie that the RTL's constant left at that port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set index 0
foreach {root chain} $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $previous
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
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

  puts $report "chain $index: [llength $chain] flops on the tree of $root"
  incr index
}
close $report
if {$index != $chain_count} {
  error "scan: $index chains stitched, $chain_count wanted"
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
puts "scan: $index chains stitched, [join [lmap {root chain} $chains {llength $chain}] { }] flops"
