# eq_channel scan_clk distribution, in shift mode before its hold repair

source $::env(FLOW_COMMON)/scan_clock.tcl

# In shift mode scan_clk enters both clock muxes, and the clk_tx tree behind its mux is
# about 155 ps shorter than the gated clk_rx trees. Paths between the two domains (the
# FIFO words, the register crossings) then got hold buffers in this mode, on the same
# wires as their functional paths inside clk_rx, which cost 33 ps of functional setup.
# The clk_tx mux takes scan_clk through delay buffers of its own, so that its registers
# shift with the clk_rx registers. The functional mode does not see them.
proc behind_mux {net mux} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    if {$driver eq $mux} { return 1 }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return 0
}

proc mux_of {port} {
  set block [ord::get_db_block]
  foreach mux [net_loads [$block findNet ${port}_buffered]] {
    if {[string match OA222* [[$mux getMaster] getName]]} { return $mux }
  }
  error "clock: no clock mux on ${port}_buffered"
}

set rx_mux [mux_of clk_rx]
set tx_mux [mux_of clk_tx]
set rx_pins {}
set tx_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[behind_mux $net $tx_mux]} {
    lappend tx_pins $pin
  } elseif {[behind_mux $net $rx_mux]} {
    lappend rx_pins $pin
  }
}
puts "clock: [llength $rx_pins] clk_rx and [llength $tx_pins] clk_tx registers in shift mode"
trim_scan_clock $tx_mux tx [list mean_of $tx_pins] [list mean_of $rx_pins]

# The functional mode does not time scan_clk, so the repairs after this stage would take
# the delay buffers for data buffers.
foreach inst [$block getInsts] {
  if {[string match scan_clk_tx_delay* [$inst getName]]} {
    $inst setDoNotTouch true
  }
}
