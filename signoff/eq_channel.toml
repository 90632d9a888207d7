# eq_channel sign-off configuration

include = "signoff/eq_channel.limits.toml"
design = "designs/eq_channel.json"

# The layout under judgement: the routed one by default, as CI and make gds build it.
# Another build is named on the command line (-D layout=BUILD/5_route -D synth=...).
[vars]
layout = "build/eq_channel/5_route"
synth = "build/eq_channel/synth/eq_channel.v"
gds = "build/eq_channel/6_final.gds"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_channel/shift.sdc"]

# Port budgets of the partition, derived from eq_top's in the flow document
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["txw_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# scan_in only reaches SI, which no flop takes outside shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.333]

# In shift mode the scan and reset inputs come from the top's ports, which the tester
# moves 1.0 to 1.5 ns after scan_clk, and the others from the top's registers
[[timing.port]]
name = ["scan_in*", "rst_rx_n", "rst_tx_n"]
modes = ["shift"]
input_ns = [0.9, 2.0]

[[timing.port]]
name = ["adc_*", "txw_*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.025, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The clock pins are closed at the transition of a weaker driver, 54 ps at SS, the
# budget that the top's tree meets at them
[[timing.port]]
name = ["clk_rx", "clk_tx", "scan_clk"]
driver = "HB1xp67_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_tx_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_window_fifo.write_gray[*", "u_tx_window_fifo.read_gray[*", "u_tx_window_fifo.drain$*"]
reason = "the window FIFO's Gray pointers and its drain flag, each bit into a sync_cell of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_tx_window_fifo.entries[*"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register request of the four-phase handshake, synchronized into clk_rx"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the register bridge for the whole handshake and used only after the synchronized request"

# Registers that synthesis joins
[[retimed]]
registers = ["u_tap_update.u_error_mapping.*"]
reason = "synthesis joins the error mapping's registers that are equal or complementary from reset on, which the random comparison from independent start states reads as a difference; the equivalence proof of the routed netlist against the RTL (make route-equiv) covers every one of them"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The outline of release 1.1, at 66% of the scan netlist: 198.288 x 95.040 um
[[goal]]
figure = "die_width_um"
max = 198.289

[[goal]]
figure = "die_height_um"
max = 95.041
