# eq_channel clock cells after the tree is built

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
