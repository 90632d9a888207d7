# eq_channel, scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# High scan_mode puts scan_clk on both clock trees.
set_case_analysis 1 [get_ports scan_mode]
# High scan_en opens every clock gate through its test enable and shifts every chain.
set_case_analysis 1 [get_ports scan_en]
# clk_rx and clk_tx cannot change a clock mux output while scan_mode is high, but the mux's
# consensus term still gives them a timing arc. Holding them low removes that arc and the
# false clock gating check on it.
set_case_analysis 0 [get_ports {clk_rx clk_tx}]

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

set shift_arrival [at_mean_arrival scan_clk]
# Scan and reset inputs come from the top's ports, which the tester moves 1.0 to 1.5 ns
# after the scan_clk edge. The minimum keeps 100 ps of that for the skew between the top's
# registers and the partition's. The other inputs leave the top's registers, whose clock
# to output at FF (about 40 ps) less 15 ps of that skew gives their minimum.
set tester_inputs [get_ports {scan_in[*] rst_rx_n rst_tx_n}]
set register_inputs [get_ports {adc_* txw_* reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$shift_arrival -max 2000 [concat $tester_inputs $register_inputs]
set_input_delay {*}$shift_arrival -min 900 $tester_inputs
set_input_delay {*}$shift_arrival -min 25 $register_inputs
set_output_delay {*}$shift_arrival -max 2000 [all_outputs]
set_output_delay {*}$shift_arrival -min 0 [all_outputs]
