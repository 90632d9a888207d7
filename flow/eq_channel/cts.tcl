# eq_channel clock cells, before the tree is built

# Clock muxes
foreach port {clk_rx clk_tx} {
  foreach mux [net_loads [[$block findBTerm $port] getNet]] {
    use_lvt_twin $mux
  }
}

# Clock port buffers
# Sign-off wants a buffer at every switching port, clocks too, and the port buffering
# before this leaves clock and constant ports out. Without the dont_touch nets the tree
# builder would put a root buffer and a buffer for each mux input ahead of the mux, about
# 36 ps that the regional gates can't spare.
foreach port {clk_rx clk_tx scan_clk} {
  buffer_clock_port $port
}
set_dont_touch [get_nets {clk_rx clk_tx clk_rx_buffered clk_tx_buffered}]
global_connect
detailed_placement
