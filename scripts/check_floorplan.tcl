# Floorplan and scan targets of a level, checked on its DEF (CHECK_DEF) against the level's
# settings. CHECK_STAGE is floorplan (the scan netlist before placement) or placed.

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stage $::env(CHECK_STAGE)
puts "floorplan check of $::env(CHECK_DEF) ($stage)"

# A miss that signoff/pending lists under the key
proc pending_lists {key} {
  set channel [open signoff/pending]
  set found 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)} $line -> first] && $first eq $key} { set found 1 }
  }
  close $channel
  return $found
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
# Cells and macros count, taps and fill do not.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
# With the outline fixed (CORE_SIZE) the starting utilization follows from the netlist,
# and a miss of the target is listed under LEVEL.start_utilization.
if {$stage eq "floorplan"} {
  set met [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}]
  set key $::env(DESIGN_NAME).start_utilization
  set text [format "utilization %.1f%% of the scan netlist, target %s%% within 1 point" $utilization $::env(CORE_UTILIZATION)]
  if {[pending_lists $key]} {
    verdict [expr {!$met}] "$text, listed in signoff/pending as $key"
  } else {
    verdict $met $text
  }
} else {
  verdict [expr {$utilization <= $::env(PLACED_UTILIZATION_MAX)}] \
    [format "utilization %.1f%% after placement, at most %s%%" $utilization $::env(PLACED_UTILIZATION_MAX)]
}

# Keep-outs: M6 bands for the top's buses
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} { lappend bands $box }
}
set band_height 0.0
set full_width 1
foreach band $bands {
  set band_height [expr {$band_height + [um [$band getDY]]}]
  if {[$band xMin] > [$die xMin] || [$band xMax] < [$die xMax]} { set full_width 0 }
}
set share [expr {$band_height / [um [$core dy]]}]
verdict [expr {[llength $bands] == $::env(M6_BANDS) && $full_width}] \
  "[llength $bands] M6 bands across the whole width, $::env(M6_BANDS) wanted"
verdict [expr {abs($share - $::env(M6_BAND_SHARE)) <= 0.01}] \
  [format "M6 bands hold %.3f of the core height, %s wanted" $share $::env(M6_BAND_SHARE)]

set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $m6} continue
      foreach band $bands {
        if {[$shape yMax] > [$band yMin] && [$shape yMin] < [$band yMax]} { incr intruders }
      }
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders M6 supply shapes inside the bands"

# Pin sides
set sides {south PINS_SOUTH north PINS_NORTH east PINS_EAST west PINS_WEST}
set misplaced {}
set unassigned {}
lassign $::env(PINS_EAST_SPAN) span_low span_high
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {side variable} $sides {
    if {[matches_any $name $::env($variable)]} { set wanted $side }
  }
  if {$wanted eq ""} {
    lappend unassigned $name
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set on_side [dict create \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
  set ok [dict get $on_side $wanted]
  if {$wanted eq "east"} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set ok [expr {$ok && $middle >= $span_low * [$die dy] && $middle <= $span_high * [$die dy]}]
  }
  if {!$ok} { lappend misplaced $name }
}
verdict [expr {[llength $unassigned] == 0}] "every port has an edge ([llength $unassigned] without: [lrange $unassigned 0 4])"
verdict [expr {[llength $misplaced] == 0}] "every port on its edge ([llength $misplaced] off: [lrange $misplaced 0 4])"

if {[info exists ::env(CENTRED_PINS)]} {
  foreach name $::env(CENTRED_PINS) {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    verdict [expr {$offset <= 2.0}] [format "%s %.2f um from the centre of its edge, at most 2" $name $offset]
  }
}

# Macros and their orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wrong {}
foreach inst $macros {
  set wanted ""
  foreach rule $::env(MACROS) {
    lassign [split $rule :] pattern orient
    if {[string match $pattern [$inst getName]]} { set wanted $orient }
  }
  if {$wanted ne [$inst getOrient]} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict [expr {[llength $wrong] == 0 && [llength $macros] == [llength $::env(MACROS)]}] \
  "[llength $macros] macros in their orientation, [llength $::env(MACROS)] listed ([lrange $wrong 0 3])"

# Routing layers
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layer [$tech findLayer $::env(SUPPLY_PIN_LAYER)]
set supply_highest [expr {max($highest, [$supply_layer getRoutingLevel])}]
set off_layer {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} { lappend off_layer [$bterm getName] } else { incr supply_pins }
      } elseif {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        lappend off_layer [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_highest} { incr high_wires }
    }
  }
}
verdict [expr {[llength $off_layer] == 0 && $supply_pins > 0}] \
  "pins within $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $supply_pins supply pin shapes on $::env(SUPPLY_PIN_LAYER) ([lrange [lsort -unique $off_layer] 0 4])"
verdict [expr {$high_wires == 0}] "$high_wires supply shapes above [[$tech findRoutingLayer $supply_highest] getName]"

# Scan flops
set exempt {\.(first_stage|first_stage_n|second_stage_n|reset_q)\$}
set scan 0
set plain_left {}
set exempt_swapped {}
set enable_loose {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_exempt [regexp $exempt [$inst getName]]
  if {[string match SDFH* $master]} {
    incr scan
    if {$is_exempt} { lappend exempt_swapped [$inst getName] }
    # SE must reach scan_en through buffers and inverter pairs alone.
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} break
      if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
      set net [[$driver findITerm A] getNet]
    }
    if {$inverted} { set net "NULL" }
    if {$net ne $scan_enable} { lappend enable_loose [$inst getName] }
  } elseif {[string match DFFHQN* $master] && !$is_exempt} {
    lappend plain_left [$inst getName]
  }
}
verdict [expr {$scan > 0 && [llength $plain_left] == 0}] \
  "$scan scan flops, [llength $plain_left] plain flops that should be scan ([lrange $plain_left 0 2])"
verdict [expr {[llength $exempt_swapped] == 0}] \
  "[llength $exempt_swapped] synchronizer or reset flops made scan ([lrange $exempt_swapped 0 2])"
verdict [expr {[llength $enable_loose] == 0}] \
  "[llength $enable_loose] scan flops whose SE does not reach scan_en through buffers or inverter pairs ([lrange $enable_loose 0 2])"

# Scan chains, stitched after global placement
# The loads of a net, through buffers and inverter pairs, that see it uninverted
proc fanout_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
      set found [concat $found [fanout_through_buffers [[$inst findITerm Y] getNet] $flip]]
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
  }
  return $found
}


# A level that leaves its chains unstitched must list that in signoff/pending.
if {$stage eq "placed" && $::env(SCAN_CHAINS) == 0} {
  set key $::env(DESIGN_NAME).scan_chains
  verdict [pending_lists $key] "no chain stitched at this level, and signoff/pending lists $key"
} elseif {$stage eq "placed"} {
  set on_chains 0
  set broken {}
  set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
  set latches 0
  for {set index $first_chain} {$index < $first_chain + $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan} {
      set next ""
      set lockup ""
      foreach sink [fanout_through_buffers $net] {
        if {[string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$index\]"} { set ended 1 }
        if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} { set next [$sink getInst] }
        if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "D"
            && [string match DLL* [[[$sink getInst] getMaster] getName]]} { set lockup [$sink getInst] }
      }
      if {$ended} break
      # A lockup latch between two trees passes the bit on uninverted.
      if {$next eq "" && $lockup ne ""} {
        incr latches
        set net [[$lockup findITerm Q] getNet]
        continue
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended || $length == 0} { lappend broken $index }
    incr on_chains $length
  }
  verdict [expr {[llength $broken] == 0 && $on_chains == $scan}] \
    "$::env(SCAN_CHAINS) chains from scan_in to scan_out hold $on_chains of $scan scan flops and $latches lockup latches (broken: $broken)"
}

puts "$failures failed"
exit [expr {$failures > 0}]
