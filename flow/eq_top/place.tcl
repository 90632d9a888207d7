# eq_top placement set-up: port strips and clock roots

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The M5 keep-outs in front of the partition pins served only the power grid (pdn.tcl).
set m5 [[ord::get_db_tech] findLayer M5]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m5} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "place: $removed M5 keep-outs of the power grid removed"

# Keeps instances inside one or more boxes (microns) through global and detailed placement.
# Regions must not overlap, because the legality check takes a cell's region from its place.
proc keep_in_box {block name insts boxes} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "place: [llength $insts] cells kept in $name"
}

proc insts_of_cells {block cells} {
  set found {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc insts_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_location {block port_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Port strips
# The ADC input registers keep to a strip along the south edge and the soft-output
# registers to one along the north edge, beside their pins, each with the cells between
# it and its pin. The port budgets then see registers there and not the partitions'
# insertion delay. The strips are the rows below and above the partitions. The clk_rx
# muxes join the south strip, where their pins are.
set strip_height [expr {16 * 0.270}]
set south_cells [concat \
  [insts_of_cells $block [get_fanout -from [get_ports adc*] -flat -only_cells]] \
  [insts_matching $block g_rx_root*.u_rx_clock_mux.*]]
keep_in_box $block south_strip $south_cells \
  [list [list $core_left $core_bottom $core_right [expr {$core_bottom + $strip_height}]]]
keep_in_box $block north_strip \
  [insts_of_cells $block [get_fanin -to [get_ports soft*] -flat -only_cells]] \
  [list [list $core_left [expr {$core_top - $strip_height}] $core_right $core_top]]

# Clock root of clk_tx
# The clk_tx mux, the divider and the clk_cfg mux sit at the east end of the spine beside
# the clk_tx pin.
lassign [pin_location $block clk_tx] pin_x pin_y
set root_low [expr {$pin_y - 4.0}]
set root_high [expr {$pin_y + 4.0}]
keep_in_box $block tx_root \
  [concat [insts_matching $block u_tx_clock_mux.*] [insts_matching $block u_clock_div2.*] \
    [insts_matching $block u_cfg_clock_mux.*]] \
  [list [list [expr {$core_right - 8.0}] $root_low $core_right $root_high]]

# The transmit-symbol port registers keep to the east end of the spine, above and below
# the clock root, because their 300 ps input budget leaves no room for a trip across
# the die.
set spine_low [expr {[[[$block findInst u_chan1] getBBox] yMax] / double($dbu)}]
set spine_high [expr {[[[$block findInst u_chan3] getBBox] yMin] / double($dbu)}]
set east_left [expr {$core_right - 12.0}]
keep_in_box $block east_ports \
  [insts_of_cells $block [get_fanout -from [get_ports txs*] -flat -endpoints_only -only_cells]] \
  [list [list $east_left $spine_low $core_right $root_low] [list $east_left $root_high $core_right $spine_high]]

# Reset releases of the north partitions
# rst_rx2_n and rst_rx3_n enter on the south edge under their partitions' pins and cross a
# south partition, over which no cell can stand. Repair buffered them along the straight
# line, legalizing then scattered those buffers into the central channel, and the chains
# of 26 BUFx2 missed the 666.67 ps bound at placement. Each now gets a strong buffer at its
# port and one at the foot of the spine, and the wire across the partition between them
# is dont_touch, so that repair buffers only the part in the spine.
# Moves a placed cell along its row, to the nearest spot that lies on the row and clear of
# every other cell
proc clear_of_cells {block inst} {
  set box [$inst getBBox]
  set width [$box dx]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  set segments {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin]} {
      lappend segments [list [$row_box xMin] [$row_box xMax]]
    }
  }
  set step [[[$inst getMaster] getSite] getWidth]
  lassign [$inst getLocation] start y
  for {set k 0} {$k < 4000} {incr k} {
    set x [expr {$start + ($k % 2 ? 1 : -1) * (($k + 1) / 2) * $step}]
    set on_row 0
    foreach segment $segments {
      lassign $segment low high
      if {$x >= $low && $x + $width <= $high} { set on_row 1 }
    }
    if {!$on_row} continue
    set clear 1
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { set clear 0 }
    }
    if {$clear} {
      $inst setLocation $x $y
      return
    }
  }
  error "clear_of_cells: no free spot for [$inst getName] on its row"
}

foreach number {2 3} {
  set port_net [[$block findBTerm rst_rx${number}_n] getNet]
  set loads [$port_net getITerms]
  lassign [pin_location $block rst_rx${number}_n] port_x port_y
  set south_partition [$block findInst u_chan[expr {$number - 2}]]
  set spine_foot [expr {[[$south_partition getBBox] yMax] / double($dbu) + 1.2}]

  set crossing [odb::dbNet_create $block rst_rx${number}_crossing]
  set spine_net [odb::dbNet_create $block rst_rx${number}_spine]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $spine_net
  }
  foreach {name y input output} [list south $core_bottom $port_net $crossing spine $spine_foot $crossing $spine_net] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] rst_rx${number}_${name}_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_on_row $buffer $port_x $y PLACED
    clear_of_cells $block $buffer
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch true
  }
  $crossing setDoNotTouch true
  puts "place: rst_rx${number}_n buffered at its port and at the foot of the spine"
}
