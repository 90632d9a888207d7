# Altair-EQ top level: four eq_channel partitions, the transmit history in 16 SRAMs, AXI4-Lite and the clk_cfg divider.

kind = "block"
kit = "asap7"
cells = 36000                  # twice the estimate of 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # of the 3% per rail, the other 1% is eq_channel's

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

# Power: the history SRAM's own view already gives about 4.1 mW at the workload, more
# than the 1.5 mW per SRAM that the specification assumes, so nothing is added to it.

# Clocks, by mode
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.33334            # clk_tx divided by 2
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_tx", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"]
modes = ["func"]
period_ns = 0.66667            # 1.5 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0                # 200 MHz, scan shift only
uncertainty_ns = [0.008, 0.020]

# Port budgets, by interface
[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["txs*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["soft*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["cfg_phase"]           # the clk_cfg phase for the AXI4-Lite master, timed like the other 1.5 GHz outputs
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 1.5]          # the tester moves inputs 1.0 to 1.5 ns after the scan_clk edge
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one DP-16QAM symbol per channel per clock
[[goal]]
figure = "bench_symbols_per_clock"
min = 1.0

# Outline at the starting utilization of 62%, around partitions at 66% (about 87,800 um2
# of partitions, SRAMs and the top's own cells on a 141,600 um2 core, with its margins)
[[goal]]
figure = "die_area_um2"
max = 145000
