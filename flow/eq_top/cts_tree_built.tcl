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

global_connect
detailed_placement
