# eq_top clock cells, once the tree is built

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDFH* $master] || [string match DFF* $master]}
}

# The buffers of a built tree below a net whose loads include registers.
proc leaf_drivers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set registers 0
    foreach load [net_loads $current] {
      if {[is_register $load]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach iterm [$load getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
      }
    }
    if {$registers > 0 && [net_driver $current] ne ""} {
      lappend leaves [net_driver $current]
    }
  }
  return $leaves
}

# SRAM clock leaves
# Each SRAM gets a copy of the leaf buffer nearest its clock pin, on that buffer's input
# net, so that it is clocked with the flops of the same branch.
set index 0
foreach {sram net} $::sram_clocks {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [leaf_drivers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "clock: no leaf of [$net getName] for [$sram getName]"
  }

  # A leaf that is no buffer (a gate that drives registers itself) gets a new buffer.
  if {[regexp {^(BUF|INV)} [[$nearest getMaster] getName]]} {
    set master [$nearest getMaster]
    set input_net [[$nearest findITerm A] getNet]
  } else {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set input_net [[$nearest findITerm GCLK] getNet]
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  place_on_row $buffer [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}] PLACED
  puts [format "clock: %s from a copy of %s, %.1f um away" [$sram getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# clk_rx strip branches
# A branch starts at a buffer beside the clock mux, and the tree builder gives it a tree
# of its own. Delay buffers ahead of it then bring its registers' mean arrival to the
# partition's registers, the partition pin's arrival and its insertion at SS.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set branch_nets {}
foreach entry $::strip_registers {
  lassign $entry channel side register
  set name rx${channel}_${side}
  if {![info exists branch_root($name)]} {
    set mux [net_driver $::rx_root_net($channel)]
    lassign [$mux getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_root]
    set branch_net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm A] connect $::rx_root_net($channel)
    [$buffer findITerm Y] connect $branch_net
    place_on_row $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] PLACED
    set branch_root($name) $buffer
    set branch_channel($name) $channel
    lappend branch_nets [$branch_net getName]
  }
  [$register findITerm CLK] connect [[$branch_root($name) findITerm Y] getNet]
  set branch_of([string map {\\ {}} [$register getName]]) $name
}

# clk_tx port branch
set mux [net_driver $::divider_clock_net]
lassign [$mux getLocation] x y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] tx_ports_root]
set branch_net [odb::dbNet_create $block tx_ports_clock]
[$buffer findITerm A] connect $::divider_clock_net
[$buffer findITerm Y] connect $branch_net
place_on_row $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] PLACED
set branch_root(tx_ports) $buffer
lappend branch_nets [$branch_net getName]
foreach register $::tx_port_registers {
  [$register findITerm CLK] connect $branch_net
  set branch_of([string map {\\ {}} [$register getName]]) tx_ports
}

global_connect
detailed_placement
# The strips are long rows of registers, so their leaf clusters are kept short, and
# their skew is what their port budgets see.
clock_tree_synthesis -clk_nets $branch_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew 15 -sink_clustering_size 12 -sink_clustering_max_diameter 30

# Mean arrival at SS of a branch's registers
proc branch_arrival {name} {
  upvar branch_of branch_of
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[info exists branch_of($register)] && $branch_of($register) eq $name} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Puts buffers ahead of a branch's root buffer, beside it.
proc delay_branch {root count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set name [$root getName]_delay[incr ::delay_count([$root getName])]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Each channel's strips are brought to one target: the partition's registers, or the
# later strip where its branch alone is later than them.
set_propagated_clock [all_clocks]
foreach channel {0 1 2 3} {
  set names {}
  foreach name [lsort [array names branch_root]] {
    if {[info exists branch_channel($name)] && $branch_channel($name) == $channel} { lappend names $name }
  }
  set step 20.0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set target [expr {[get_property [get_pins u_chan$channel/clk_rx] arrival_max_rise] + $::env(PARTITION_RX_INSERTION_PS)}]
    foreach name $names {
      set mean($name) [branch_arrival $name]
      set target [expr {max($target, $mean($name))}]
    }
    set changed 0
    foreach name $names {
      if {[info exists added($name)] && $added($name) > 0} {
        set step [expr {max(5.0, ($mean($name) - $before($name)) / $added($name))}]
      }
      # The first round goes two thirds of the way, at a guessed step, and the later
      # ones at the step that the round before measured.
      set share [expr {$round == 0 ? 0.67 : 1.0}]
      set count [expr {int(round($share * ($target - $mean($name)) / $step))}]
      puts [format "clock: %s mean arrival %.1f ps, target %.1f ps, %d delay buffers of %.1f ps" \
        $name $mean($name) $target $count $step]
      set before($name) $mean($name)
      set added($name) [expr {max(0, $count)}]
      if {$count > 0} {
        delay_branch $branch_root($name) $count
        set changed 1
      }
    }
    if {!$changed} break
  }
}

# The clk_tx root branch is brought to the mean arrival of the other clk_tx registers,
# less TX_ROOT_AHEAD_PS. Its arrival is mostly delay buffers, which the estimate gets
# right, while the gated trees are mostly wire and came out 26 ps faster after routing
# than the estimate said, relative to it (run eq_top-route-12).
proc other_tx_mean {} {
  upvar branch_of branch_of
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk_tx] -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {[info exists branch_of($register)] || [string match u_clock_div2.divided_clk* $register]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set tx_step 20.0
set tx_added 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set tx_target [expr {[other_tx_mean] - $::env(TX_ROOT_AHEAD_PS)}]
  set tx_mean [branch_arrival tx_ports]
  if {$tx_added > 0} {
    set tx_step [expr {max(5.0, ($tx_mean - $tx_before) / $tx_added)}]
  }
  set share [expr {$round == 0 ? 0.67 : 1.0}]
  set count [expr {int(round($share * ($tx_target - $tx_mean) / $tx_step))}]
  puts [format "clock: tx_ports mean arrival %.1f ps, target %.1f ps, %d delay buffers of %.1f ps" $tx_mean $tx_target $count $tx_step]
  set tx_before $tx_mean
  set tx_added [expr {max(0, $count)}]
  if {$count <= 0} break
  delay_branch $branch_root(tx_ports) $count
}
detailed_placement

# clk_cfg tree in SLVT
# clk_cfg's insertion counts from the clk_tx pin, through the divider flop and the mux,
# and with the LVT tree it came to 486 ps at SS against 450 (run t4 of eq_top-closure).
set cfg_buffers 0
set nets [list [[[$block findInst u_cfg_clock_mux._03_] findITerm Y] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [net_loads $net] {
    if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} continue
    use_vt_twin $load SL
    incr cfg_buffers
    lappend nets [[$load findITerm Y] getNet]
  }
}
puts "clock: $cfg_buffers clk_cfg tree cells in SLVT"

# Divider clock pin, back on the clk_tx root net that it left
[$::divider findITerm CLK] connect $::divider_clock_net
puts "clock: [$::divider getName] on [$::divider_clock_net getName]"

global_connect
detailed_placement
