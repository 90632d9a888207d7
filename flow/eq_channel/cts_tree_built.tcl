# eq_channel clock cells after the tree is built

# Regional gates above the tree's leaves
# The tree builder hangs the three regional gates on its leaf buffers beside ungated
# registers, so that each gate is clocked as deep in the tree as a register. With the
# outline of release 1.1 it built four levels above them where it had built two, and the
# gates' clock pins came at 152 to 159 ps at SS against 150 (run eq_channel-signoff-11).
# Each gate is moved from its leaf buffer onto the net that drives that buffer, one level
# up; a leaf buffer left without loads is removed. The gated registers then come a buffer
# earlier than the ungated ones, a skew that the timing repair below sees.
foreach gate {u_butterfly_gate.u_icg u_canceller_gate.u_icg u_update_gate.u_icg} {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
    error "clock: $gate is not clocked by a tree buffer"
  }
  set upper [[$leaf findITerm A] getNet]
  if {[net_driver $upper] eq ""} {
    error "clock: the leaf buffer [$leaf getName] of $gate has no driver"
  }
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  puts "clock: $gate moved from [$leaf getName] onto [$upper getName]"
  if {[llength [net_loads $leaf_net]] == 0} {
    set leaf_name [$leaf getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    puts "clock: $leaf_name removed, without loads"
  }
}

# Regional gates' clock path in SLVT
# The three regional gates must be clocked within 150 ps of the clk_rx pin. With the
# HB1xp67 driver of the pin's budget, the clk_rx buffer, the clock mux and three tree
# buffers in LVT took them to 158 to 161 ps at SS (closure-15), and in SLVT to 132 to
# 135 ps (closure-17). Those buffers also drive some ungated branches, which come a few
# ps early, and the repairs that follow see it.
set gate_path_cells {}
foreach gate {u_butterfly_gate.u_icg u_canceller_gate.u_icg u_update_gate.u_icg} {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF} $master]} {
      # The clk_rx port buffer is dont_touch, which only its flavour may change past.
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch false
      use_vt_twin $driver SL
      $driver setDoNotTouch $held
      lappend gate_path_cells [$driver getName]
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^OA222} $master]} {
      use_vt_twin $driver SL
      lappend gate_path_cells [$driver getName]
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [net_driver [$iterm getNet]] eq [$block findInst clk_rx_buffer]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
}
puts "clock: [llength [lsort -unique $gate_path_cells]] cells on the regional gates' clock paths in SLVT"
