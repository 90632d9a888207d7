# eq_top clock cells, before the tree is built

# Clock muxes
foreach inst [$block getInsts] {
  if {[string match *clock_mux.* [$inst getName]] && [string match OA222* [[$inst getMaster] getName]]} {
    use_lvt_twin $inst
  }
}

# Clock port buffers
set clock_ports {clk_tx clk_rx0 clk_rx1 clk_rx2 clk_rx3 scan_clk}
foreach port $clock_ports {
  buffer_clock_port $port
}
set_dont_touch [get_nets [concat [lrange $clock_ports 0 end-1] [lmap port [lrange $clock_ports 0 end-1] {string cat $port _buffered}]]]

# History SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked a top's SRAMs well
# ahead of its flops and cost many hold buffers. The SRAM clock pins leave the net until
# the tree is built, and each then gets a leaf buffer of the register tree.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clocks $inst [$clock_pin getNet]
  $clock_pin disconnect
}
puts "clock: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off their nets"

global_connect
detailed_placement
