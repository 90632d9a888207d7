# eq_top, scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# High scan_mode puts scan_clk on every clock root, clk_cfg's included.
set_case_analysis 1 [get_ports scan_mode]
# High scan_en opens every clock gate through its test enable and shifts every chain.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low, because each clock mux also takes them in a
# consensus term that high scan_mode alone does not remove, which would time them as
# gates on scan_clk.
set_case_analysis 0 [get_ports {clk_tx clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
# The divided clock still toggles here, because the divider flop shifts like any other.
# With scan_mode high the clk_cfg mux computes scan_clk AND (scan_clk OR divided clock),
# which follows scan_clk whatever the divided clock does, so it is no clock gate.
set_disable_inferred_clock_gating [get_cells u_cfg_clock_mux.*]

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

set shift_arrival [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] adc*_x_i[*] adc*_x_q[*] adc*_y_i[*] adc*_y_q[*] txs*_sym[*] txs*_valid
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready rst_tx_n rst_cfg_n rst_rx*_n}]
# The tester moves every input 1.0 to 1.5 ns after the scan_clk edge.
set_input_delay {*}$shift_arrival -max 1500 $shift_inputs
set_input_delay {*}$shift_arrival -min 1000 $shift_inputs
set_output_delay {*}$shift_arrival -max 1500 [all_outputs]
set_output_delay {*}$shift_arrival -min 0 [all_outputs]

# Data pins between the clk_cfg and clk_tx registers
# With scan_en at 1 every scan flop loads SI, and its D pin reaches nothing (the cell's
# function is (SE & SI) | (!SE & D)). The scan shift testbench asserts it on the cell
# models (SE high with D unknown) and shifts every chain while the D pins change under it.
# Hold on these D pins is therefore not checked here.
# The clk_cfg registers sit on a SLVT tree and the transmit history on LVT gated trees,
# which scale apart between SS and FF, so hold repair for these pins in this mode put up
# to 20 buffers on paths that have one clk_tx cycle in the functional mode (trial
# closure-12, 360 ps of functional setup). Their functional hold is checked in that mode.
set cfg_registers {}
set tx_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {u_top_regs.*} $name] || [string match {u_axi_lite_slave.*} $name]
      || [string match {g_channel*.u_reg_bridge.*} $name]} {
    lappend cfg_registers $cell
  } elseif {[string match {g_channel*.u_tx_history.*} $name] || [regexp {^(gap_before|gap_now|gate_enable|port_live|txs_sym|txs_valid)} $name]} {
    lappend tx_registers $cell
  }
}
proc data_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */D [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set_false_path -hold -from $cfg_registers -to [data_pins_of $tx_registers]
set_false_path -hold -from $tx_registers -to [data_pins_of $cfg_registers]
