# Objects of the eq_channel copies, for the flat constraints

proc copy_names {} {
  lmap copy [get_cells -filter "ref_name == eq_channel" *] { get_full_name $copy }
}

# The cells that each copy's clock pins drive first. A copy's port name (u_chan0/clk_rx)
# names the net inside it.
proc copy_clock_entries {} {
  set cells {}
  foreach copy [copy_names] {
    foreach port {clk_rx clk_tx scan_clk} {
      foreach pin [get_pins -of_objects [get_nets $copy/$port]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
    }
  }
  return $cells
}

# D pins of the copy's registers on one clock, less those given
proc copy_data_pins {copy clock except} {
  set skip [lmap pin $except { get_full_name $pin }]
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {[string match $copy/*/D $name] && $name ni $skip} {
      lappend found $pin
    }
  }
  return $found
}
