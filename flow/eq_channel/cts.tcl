# eq_channel clock cells, before the tree is built

# Synthesis maps each clock_mux to an RVT OA222. The clock path is LVT throughout, so
# the muxes take the LVT twin (same footprint and pins).
foreach port {clk_rx clk_tx} {
  foreach mux [net_loads [[$block findBTerm $port] getNet]] {
    set name [[$mux getMaster] getName]
    set lvt [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _L]]
    if {$lvt ne "NULL" && $lvt ne [$mux getMaster]} {
      $mux swapMaster $lvt
      puts "clock: [$mux getName] now [$lvt getName]"
    }
  }
}

# Clock port buffers
# Sign-off wants a buffer at every switching port, clocks too, and the port buffering
# before this leaves clock and constant ports out. Each clock port gets one strong LVT
# buffer beside its pin. The nets on both sides of it are dont_touch, because the tree
# builder would otherwise put a root buffer and a buffer for each mux input ahead of the
# mux, about 36 ps that the regional gates can't spare.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach port {clk_rx clk_tx scan_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $port_buffer ${port}_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1) / double($dbu)}]
  place_on_row $buffer $x $y PLACED
  $buffer setDoNotTouch true
}
set_dont_touch [get_nets {clk_rx clk_tx clk_rx_buffered clk_tx_buffered}]
global_connect
detailed_placement
