# eq_channel, functional mode (ps, fF)

# Clocks
create_clock -name clk_rx -period 666.67 [get_ports clk_rx]
create_clock -name clk_tx -period 666.67 [get_ports clk_tx]
set_clock_uncertainty -setup 20 [get_clocks {clk_rx clk_tx}]
set_clock_uncertainty -hold 8 [get_clocks {clk_rx clk_tx}]

# Test controls
# Low scan_mode selects the functional clock at both clock muxes.
set_case_analysis 0 [get_ports scan_mode]
# Low scan_en leaves every clock gate to its own enable and every scan flop on D.
set_case_analysis 0 [get_ports scan_en]
# scan_clk cannot change a clock mux output while scan_mode is low, but the mux's consensus
# term still gives it a timing arc. Holding it low removes that arc and the false clock
# gating check on it.
set_case_analysis 0 [get_ports scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views for the level above are written without input drivers, so that the clock
# port's driver is not counted into every arc.
# The clock pins are closed with a weaker driver, whose 54 ps of transition at SS is the
# budget that the top's tree must meet at them.
if {![info exists ::timing_view]} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_rx clk_tx scan_clk}} {
      lappend data_inputs $port
    }
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell HB1xp67_ASAP7_75t_R -pin Y [get_ports {clk_rx clk_tx scan_clk}]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set rx_arrival [at_mean_arrival clk_rx]
set_input_delay {*}$rx_arrival -max 400 [get_ports {adc_x_i[*] adc_x_q[*] adc_y_i[*] adc_y_q[*]}]
set_input_delay {*}$rx_arrival -min 0 [get_ports {adc_x_i[*] adc_x_q[*] adc_y_i[*] adc_y_q[*]}]
set_output_delay {*}$rx_arrival -max 330 [get_ports {soft_x_i[*] soft_x_q[*] soft_y_i[*] soft_y_q[*] soft_valid}]
set_output_delay {*}$rx_arrival -min 0 [get_ports {soft_x_i[*] soft_x_q[*] soft_y_i[*] soft_y_q[*] soft_valid}]

set tx_arrival [at_mean_arrival clk_tx]
set_input_delay {*}$tx_arrival -max 300 [get_ports {txw_sym[*] txw_valid}]
set_input_delay {*}$tx_arrival -min 0 [get_ports {txw_sym[*] txw_valid}]

# Transmit window FIFO
# The Gray write pointer and the drain flag go into clk_rx synchronizers. Only one bit
# changes at a time, so the bound only keeps the bits within a cycle of each other.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_pins {*.first_stage$*/D}]
# The synchronizers take any arrival, so there is no hold to meet.
set_false_path -hold -from [get_clocks clk_tx] -to [get_pins {*.first_stage$*/D}]
# A FIFO word is read at least two clk_rx cycles after the synchronized write pointer
# shows it, so one period keeps it settled before it is used.
set_max_delay 666.67 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_rx]
# The words are held in the FIFO while they are read, so there is no hold to meet.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_rx]
# Gray read pointer into its clk_tx synchronizers, bounded like the write pointer.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_pins {*.first_stage$*/D}]
# The synchronizers take any arrival, so there is no hold to meet.
set_false_path -hold -from [get_clocks clk_rx] -to [get_pins {*.first_stage$*/D}]

# Register handshake
# reg_req is synchronized into clk_rx. reg_write, reg_addr and reg_wdata are held from
# before the request rises until the acknowledge falls, so one period of settling is enough.
set_max_delay 666.67 -ignore_clock_latency -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
# The request side holds these inputs for the whole handshake, so there is no hold to meet.
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
# reg_ack and reg_ready are synchronized by the register bridge, and reg_rdata is taken only
# after the synchronized acknowledge. Half a period is the partition's share of the skew
# between them.
set_max_delay 333 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_ports {reg_ack reg_ready reg_rdata[*]}]
# The bridge samples these outputs through synchronizers or after them, so there is no hold to meet.
set_false_path -hold -from [get_clocks clk_rx] -to [get_ports {reg_ack reg_ready reg_rdata[*]}]

# Resets
# rst_rx_n and rst_tx_n assert asynchronously and are released through reset_sync in each
# domain that uses them. One period bounds the release at every synchronizer.
set_max_delay 666.67 -ignore_clock_latency -from [get_ports {rst_rx_n rst_tx_n}]
# Removal is covered by the synchronizer's two stages, not by a hold check at the port.
set_false_path -hold -from [get_ports {rst_rx_n rst_tx_n}]

# Scan ports
# scan_in is idle outside scan test, and no flop takes SI while scan_en is low. Half a
# period stands in for its budget.
set_input_delay {*}$rx_arrival -max 333 [get_ports {scan_in[*]}]
set_input_delay {*}$rx_arrival -min 0 [get_ports {scan_in[*]}]
# scan_out carries the last flop of each chain, which nothing reads outside shift mode,
# and chains run on either clock. It is bounded like an asynchronous output.
set_max_delay 666.67 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing samples scan_out in this mode, so there is no hold to meet.
set_false_path -hold -to [get_ports {scan_out[*]}]
