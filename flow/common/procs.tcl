# Procedures shared by the stage and level scripts

# Puts an instance on the row under (x, y) in microns, on the site grid and in the row's
# orientation, so that its rails meet the grid.
proc place_on_row {inst x y status} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
    set x [expr {[$box xMin] + $site_width * (($x - [$box xMin]) / $site_width)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus $status
    return
  }
  error "place_on_row: no row at y [expr {$y / double($dbu)}] um"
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
