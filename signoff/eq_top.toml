# eq_top sign-off configuration

include = ["signoff/eq_top.limits.toml", "signoff/eq_top_bumps.toml"]
design = "designs/eq_top.json"

# The layout under judgement: the routed one by default, as make gds builds it. Another
# build is named on the command line (-D layout=BUILD/5_route -D synth=... -D gds=...).
[vars]
channel_views = "build/eq_channel/abstract"
layout = "build/eq_top/5_route"
synth = "build/eq_top/synth/eq_top.v"
gds = "build/eq_top/6_final.gds"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_top/shift.sdc"]

# Scan inputs in the functional mode, which reach nothing that is timed there
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "eq_channel"
lef = "$channel_views/eq_channel.lef"
gds = "$channel_views/eq_channel.gds"
lib = { slow = "$channel_views/eq_channel_slow.lib", typical = "$channel_views/eq_channel_typical.lib", fast = "$channel_views/eq_channel_fast.lib" }

# Crossings
# The resets that enter the partitions are synchronized there, in each domain that uses
# them, and the partition's own sign-off checks that structure.
[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_tx_n"]
to = ["u_chan*.rst_rx_n", "u_chan*.rst_tx_n"]
modes = ["func"]
reason = "each partition releases rst_rx_n and rst_tx_n through reset_sync in every domain that uses them, which its own sign-off checks as reset crossings"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan inputs, which scan_en deselects in this mode, and is held by the tester; its bound here is the shift budget"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_cfg_n", "rst_rx*_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in every domain that uses it; rst_rxN_n also reaches clk_tx, where it opens channel N's gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*"]
to = ["g_channel*.u_reg_bridge.u_ack_sync.first_stage*", "g_channel*.u_reg_bridge.u_ready_sync.first_stage*"]
reason = "reg_ack and reg_ready of the register handshake, synchronized into clk_cfg by the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_chan*"]
to = ["g_channel*.u_reg_bridge.*"]
reason = "reg_rdata is held while reg_ack is high and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["g_channel*.u_reg_bridge.*"]
to = ["u_chan*"]
reason = "reg_req is synchronized inside the partition, and reg_write, reg_addr and reg_wdata are held for the whole handshake; the partition's own sign-off checks that side"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's four chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; each is clocked with the flop before it, open while that clock is low, and feeds only the next flop's scan input"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, and address bits [1:0] are ignored (interface specification, AXI4-Lite registers)"

# The outline of release 1.1, at 62% around the partitions: 414.288 x 345.600 um
[[goal]]
figure = "die_width_um"
max = 414.289

[[goal]]
figure = "die_height_um"
max = 345.601
