# Altair-EQ channel partition, hardened once and placed four times in eq_top.
# Port budgets of the partition are derived from eq_top's and kept in the project's own configuration.

kind = "block"
kit = "asap7"
cells = 140000                 # twice the estimate of 70,000 cells at the planned butterfly length

[limits]
ir_drop_pct = 1.0              # of the 3% per rail, the other 2% is eq_top's

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"

# Clocks, by mode
[[timing.clock]]
name = ["clk_rx", "clk_tx"]
modes = ["func"]
period_ns = 0.66667            # 1.5 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0                # 200 MHz, scan shift only
uncertainty_ns = [0.008, 0.020]

# Throughput: one DP-16QAM symbol per clock
[[goal]]
figure = "bench_symbols_per_clock"
min = 1.0

# Outline at the starting utilization of 66% for the netlist of release 1.0
# (about 12,040 um2 of scan netlist on an 18,240 um2 core, with its 1.08 um margins)
[[goal]]
figure = "die_area_um2"
max = 19000
