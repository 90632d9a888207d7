# eq_top clock cells, before the tree is built

# Placement regions
# The port strips and the clock root's box served placement, and their cells stay where
# they are. From here on the tree's and the repairs' new cells may go beside them: with
# the regions kept, the legalizer moved every clock buffer out of the strips.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock muxes
foreach inst [$block getInsts] {
  if {[string match *clock_mux.* [$inst getName]] && [string match OA222* [[$inst getMaster] getName]]} {
    use_lvt_twin $inst
  }
}

# Channel gates
# Repair once took them to an SLVT ICGx8DC. They stay the LVT cell of the clock_gate
# wrapper, and the tree gives them the drive that their branches need.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch true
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

# clk_rx port registers
# The strip registers leave the clk_rxN net until the tree is built. Each strip then gets
# a branch of its own from the clock mux, delayed to the partition's insertion, so that
# its registers are clocked with the partition's. The tree builder gave them a root in
# the spine between both strips and spread them over 100 ps.
set ::strip_registers {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach channel {0 1 2 3} {
  set root_net [[[$block findInst u_chan$channel] findITerm clk_rx] getNet]
  foreach load [net_loads $root_net] {
    if {![string match SDFH* [[$load getMaster] getName]] && ![string match DFF* [[$load getMaster] getName]]} continue
    set side [expr {[lindex [$load getLocation] 1] < $die_middle ? "south" : "north"}]
    lappend ::strip_registers [list $channel $side $load]
    [$load findITerm CLK] disconnect
  }
  set ::rx_root_net($channel) $root_net
}
puts "clock: [llength $::strip_registers] strip registers taken off the clk_rx nets"

# Divider clock pin
# clk_cfg starts at the divider flop, so that flop is clocked from the clk_tx root ahead
# of the tree. Balanced with the other clk_tx flops, which wait for the partitions'
# insertion, it would put clk_cfg's own tree hundreds of picoseconds late.
foreach inst [$block getInsts] {
  if {[string match u_clock_div2.divided_clk* [$inst getName]]} {
    set ::divider $inst
  }
}
set ::divider_clock_net [[$::divider findITerm CLK] getNet]
[$::divider findITerm CLK] disconnect
puts "clock: [$::divider getName] taken off [$::divider_clock_net getName]"

# clk_tx root registers
# The transmit-symbol and cfg_phase registers count their port budgets from the mean
# clk_tx arrival, which the gated history registers set, and at the root they came
# 61 ps ahead of it against sign-off's 33 ps. The other ungated registers on the root
# (the reset synchronizer and the window control) were the earliest of clk_tx, 120 ps
# ahead of the partitions' registers. They all leave the root net until the tree is
# built, and then get a branch of their own, delayed to that mean.
set ::tx_port_registers {}
foreach load [net_loads $::divider_clock_net] {
  set master [[$load getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  lappend ::tx_port_registers $load
  [$load findITerm CLK] disconnect
}
puts "clock: [llength $::tx_port_registers] clk_tx root registers taken off [$::divider_clock_net getName]"

global_connect
detailed_placement
