# Procedures shared by the stage and level scripts

# Puts an instance on the row under (x, y) in microns, on the site grid and in the row's
# orientation, so that its rails meet the grid.
proc place_on_row {inst x y status} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]

  # Rows that macros cut are several segments at one height: the nearest one is taken.
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set gap [expr {max(0, [$box xMin] - $x, $x + $width - [$box xMax])}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $row
      set best $gap
    }
  }
  if {$nearest eq ""} {
    error "place_on_row: no row at y [expr {$y / double($dbu)}] um"
  }
  set box [$nearest getBBox]
  set site_width [[$nearest getSite] getWidth]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
  set x [expr {[$box xMin] + $site_width * (($x - [$box xMin]) / $site_width)}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus $status
}

# The instances whose input pins a net reaches.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

# The instance that drives a net, or an empty string for a port or an undriven net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Fails unless every supply pin of every instance is on a net of its own kind.
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins not on a supply net of their kind, such as [lrange $loose 0 4]"
  }
  puts "supply: every instance's supply pins are connected"
}

# Puts one strong LVT buffer beside a clock port's pin, ahead of all its loads. The nets on
# both sides of it are dont_touch, so that the tree builder adds no root buffer ahead of
# the clock mux behind it.
proc buffer_clock_port {port} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${port}_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1) / double($dbu)}]
  place_on_row $buffer $x $y PLACED
  $buffer setDoNotTouch true
  return $buffer
}

# Gives a clock mux cell its LVT twin (same footprint and pins), since the clock path is LVT
# throughout and synthesis maps the mux to RVT.
proc use_lvt_twin {inst} {
  use_vt_twin $inst L
}

# The same cell in another threshold flavour (L, R or SL), where the library has it.
proc use_vt_twin {inst tag} {
  set name [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _$tag]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
    puts "clock: [$inst getName] now [$twin getName]"
  }
}

# Wire parasitics from a global route of the present placement. Long branches of plain
# buffers (the scan_clk branches to the partitions) were estimated 205 ps late from the
# placement alone and 21 ps late from a global route, against their extraction.
proc estimate_global_route {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
