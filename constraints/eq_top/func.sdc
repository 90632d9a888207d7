# eq_top, functional mode (ps, fF)

# clk_tx and clk_cfg
create_clock -name clk_tx -period 666.67 [get_ports clk_tx]

# clk_cfg is made on the clock mux after the divider flop, because the tree builder
# fails on a clock made on a divider's own output. The mux output is the one pin in the
# wrapper whose net leaves it. Before synthesis only the wrapper's port exists.
set cfg_root {}
foreach pin [get_pins -quiet u_cfg_clock_mux.*/Y] {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {![string match u_cfg_clock_mux.* [get_full_name [get_cells -of_objects $load]]]} {
      lappend cfg_root $pin
      break
    }
  }
}
if {![llength $cfg_root]} {
  set cfg_root [get_pins u_cfg_clock_mux/clk_out]
}
# clk_tx divided by 2, on the mux output found above
create_generated_clock -name clk_cfg -source [get_ports clk_tx] -divide_by 2 $cfg_root

set_clock_uncertainty -setup 20 [get_clocks clk_tx]
set_clock_uncertainty -setup 40 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx clk_cfg}]

# clk_rx0 to clk_rx3
foreach channel {0 1 2 3} {
  create_clock -name clk_rx$channel -period 666.67 [get_ports clk_rx$channel]
}
set_clock_uncertainty -setup 20 [get_clocks clk_rx*]
set_clock_uncertainty -hold 8 [get_clocks clk_rx*]

# Test controls
# Low scan_mode selects the functional clock at every clock mux.
set_case_analysis 0 [get_ports scan_mode]
# Low scan_en leaves every clock gate to its own enable and every scan flop on D.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low, because each clock mux also takes it in a consensus term that
# low scan_mode alone does not remove, which would time it as a gate on the clocks.
set_case_analysis 0 [get_ports scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The history SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Timing views for the level above are written without input drivers, so that the clock
# port's driver is not counted into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Transmit symbols and cfg_phase
set tx_arrival [at_mean_arrival clk_tx]
set_input_delay {*}$tx_arrival -max 300 [get_ports {txs*_sym[*] txs*_valid}]
set_input_delay {*}$tx_arrival -min 0 [get_ports {txs*_sym[*] txs*_valid}]
set_output_delay {*}$tx_arrival -max 270 [get_ports cfg_phase]
set_output_delay {*}$tx_arrival -min 0 [get_ports cfg_phase]

# AXI4-Lite
set cfg_arrival [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_arrival -max 600 $axi_inputs
set_input_delay {*}$cfg_arrival -min 0 $axi_inputs
set_output_delay {*}$cfg_arrival -max 530 $axi_outputs
set_output_delay {*}$cfg_arrival -min 0 $axi_outputs

# ADC inputs and soft outputs of each channel
foreach channel {0 1 2 3} {
  set rx_arrival [at_mean_arrival clk_rx$channel]
  set adc_inputs [get_ports "adc${channel}_x_i[*] adc${channel}_x_q[*] adc${channel}_y_i[*] adc${channel}_y_q[*]"]
  set soft_outputs [get_ports "soft${channel}_x_i[*] soft${channel}_x_q[*] soft${channel}_y_i[*] soft${channel}_y_q[*] soft${channel}_valid"]
  set_input_delay {*}$rx_arrival -max 330 $adc_inputs
  set_input_delay {*}$rx_arrival -min 0 $adc_inputs
  set_output_delay {*}$rx_arrival -max 270 $soft_outputs
  set_output_delay {*}$rx_arrival -min 0 $soft_outputs
}

# Scan inputs
# In this mode scan_in reaches only scan flops held on D and the partitions' scan pins.
# It carries the transmit side's budget so that every input has a delay, and the shift
# budget bounds its paths. The equivalence proofs of both levels, with scan_en held at 0,
# show that no register takes scan_in in this mode.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$tx_arrival -max 300 $scan_inputs
set_input_delay {*}$tx_arrival -min 0 $scan_inputs
set_max_delay 1500 -ignore_clock_latency -from $scan_inputs

# Lockup latches
# Each latch hands a scan chain from one clock tree to the next, and only the next flop's
# SI reads it, which scan_en deselects in this mode (the same proof as for scan_in). One
# period bounds the path, and nothing samples it for hold. Before the chains are
# stitched there are no latches.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 666.67 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# Scan outputs
# The chains are read only while shifting, and the last flop of a chain can be in any
# domain. Here the shift budget bounds each output, ignoring which clock launched it.
set_max_delay 1500 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing samples these outputs in this mode, so there is no hold to meet.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Register handshake between clk_cfg and each partition
# reg_req is synchronized in the partition, and reg_write, reg_addr and reg_wdata are held
# from a clk_cfg cycle before the request rises until the acknowledge falls. One clk_rx
# period from the bridge flops to the partition pins keeps them inside that window.
set handshake_inputs [get_pins {u_chan*/reg_req u_chan*/reg_write u_chan*/reg_addr[*] u_chan*/reg_wdata[*]}]
set_max_delay 666.67 -ignore_clock_latency -from [get_clocks clk_cfg] -to $handshake_inputs
# The partition samples these pins through its synchronizer or after it, so there is no hold to meet.
set_false_path -hold -from [get_clocks clk_cfg] -to $handshake_inputs
# reg_ack and reg_ready enter the bridge through synchronizers, and reg_rdata is taken only
# after the synchronized acknowledge, at least two clk_cfg cycles later. The path starts at
# the partition's clk_rx pin, so it holds the partition's insertion and its own 333 ps as
# well as the top's route, and one clk_cfg period bounds the whole of it.
set handshake_outputs [get_pins {u_chan*/reg_ack u_chan*/reg_ready u_chan*/reg_rdata[*]}]
set_max_delay 1333.33 -ignore_clock_latency -through $handshake_outputs -to [get_clocks clk_cfg]
# The bridge samples these through synchronizers or after them, so there is no hold to meet.
set_false_path -hold -through $handshake_outputs -to [get_clocks clk_cfg]

# Resets
# Every reset port asserts asynchronously and is released through reset_sync in each
# domain that uses it, here and in the partitions. One period bounds the release.
set reset_ports [get_ports {rst_tx_n rst_cfg_n rst_rx*_n}]
set_max_delay 666.67 -ignore_clock_latency -from $reset_ports
# Removal is covered by the synchronizers' two stages, not by a hold check at the port.
set_false_path -hold -from $reset_ports
