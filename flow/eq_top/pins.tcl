# eq_top pins by edge

# Span in x of a partition's placed pins whose names match pattern, widened by margin
proc pin_span {inst_name pattern margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $inst_name]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  if {![llength $low]} {
    error "$inst_name has no pin matching $pattern"
  }
  set x0 [expr {[tcl::mathfunc::min {*}$low] / double($dbu) - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$high] / double($dbu) + $margin}]
  return [format "%.3f-%.3f" $x0 $x1]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# South and north
# Each channel's ADC pins lie under its partition's ADC pins, and its soft-symbol pins
# above its soft pins, so a north channel's ADC bus runs straight up across the south row.
foreach number {0 1 2 3} {
  set_io_pin_constraint -region bottom:[pin_span u_chan$number clk_rx 1.0] -pin_names clk_rx$number
  set_io_pin_constraint -region bottom:[pin_span u_chan$number adc_* 4.0] \
    -pin_names [port_names [list adc${number}_* rst_rx${number}_n]]
  set_io_pin_constraint -region top:[pin_span u_chan$number soft_* 4.0] \
    -pin_names [port_names [list soft${number}_*]]
}

# East and west, within the spine
set spine_low [expr {([[[$block findInst u_chan0] getBBox] yMax]) / double($dbu) + 2.0}]
set spine_high [expr {([[[$block findInst u_chan2] getBBox] yMin]) / double($dbu) - 2.0}]
set spine [format "%.3f-%.3f" $spine_low $spine_high]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set_io_pin_constraint -region right:[format "%.3f-%.3f" [expr {$spine_middle - 2.0}] [expr {$spine_middle + 2.0}]] \
  -pin_names clk_tx
set_io_pin_constraint -region right:$spine \
  -pin_names [port_names {txs* rst_tx_n rst_cfg_n s_axi_* cfg_phase}]

# Scan pins by chain: the north partitions' chains (16 to 31) at the top of the spine and
# the south partitions' (0 to 15) at the bottom, so that a chain can run from the central
# channel along a street of the spine rather than across a partition, where no repeater
# can stand. The top's own chains and the scan controls take the middle.
set third [expr {($spine_high - $spine_low) / 3}]
proc chain_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set_io_pin_constraint -region left:[format "%.3f-%.3f" $spine_low [expr {$spine_low + $third}]] \
  -pin_names [chain_ports 0 15]
set_io_pin_constraint -region left:[format "%.3f-%.3f" [expr {$spine_low + $third}] [expr {$spine_high - $third}]] \
  -pin_names [concat [chain_ports 32 35] {scan_clk scan_en scan_mode}]
set_io_pin_constraint -region left:[format "%.3f-%.3f" [expr {$spine_high - $third}] $spine_high] \
  -pin_names [chain_ports 16 31]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
