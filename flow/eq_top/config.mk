# eq_top, the top level with four eq_channel partitions and sixteen history SRAMs

export DESIGN_NAME = eq_top
export DESIGN_KIND = block

# Macro views
# The partition is hardened first, and its views come from its own flow. Another folder
# with the same file names (an abstract drawn from the planned outline, say) can stand in.
BLOCKS = eq_channel
# Routed in CI like the partition, with its routed netlist proved equal to the RTL
ROUTE_IN_CI = 1
EQ_CHANNEL_VIEWS ?= $(BUILD_ROOT)/eq_channel/abstract
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export EXTRA_LEFS = $(SRAM_LEF) $(EQ_CHANNEL_VIEWS)/eq_channel.lef
export EXTRA_SLOW_LIBS = $(SRAM_LIB) $(EQ_CHANNEL_VIEWS)/eq_channel_slow.lib
export EXTRA_FAST_LIBS = $(SRAM_LIB) $(EQ_CHANNEL_VIEWS)/eq_channel_fast.lib
export EXTRA_TYPICAL_LIBS = $(SRAM_LIB) $(EQ_CHANNEL_VIEWS)/eq_channel_typical.lib
# The kit has no layout of the SRAM, which stays an empty cell in the GDS.
EXTRA_GDS = $(EQ_CHANNEL_VIEWS)/eq_channel.gds
export GDS_EMPTY_CELLS = fakeram_256x64
export GDS_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8

# Synthesis
export SYNTH_KEEP_MODULES = clock_mux axi_lite_slave top_regs reg_bridge tx_history clock_div2

# Floorplan
# Utilization counts the partitions, the SRAMs and the top's own cells over the core.
# The aspect ratio is height over width.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.833
export CORE_MARGIN = 1.08
# The outline is fixed at the size that 62% gives around the partitions of release 1.1
# (87,741 um2 of partitions, SRAMs and scan netlist, 414.288 x 345.600 um die).
export CORE_SIZE = 412.128 343.44
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROW_HALO = 1.08
export SUPPLY_PIN_LAYER = M9

# Pins by edge; the east and west pins keep to the spine
export PINS_SOUTH = clk_rx* rst_rx* adc*
export PINS_NORTH = soft*
export PINS_EAST = clk_tx rst_tx_n rst_cfg_n txs* s_axi_* cfg_phase
export PINS_WEST = scan_*
export PINS_EAST_SPAN = 0.29 0.71

# Macro orientations
# Within a channel's group the SRAMs are taken in name order, MY and R0 in turn, so
# that each pair faces its pin channel.
SRAM_NAME = *g_channel??$(1)??.u_tx_history.g_ram??$(2)??.u_ram.u_ram
export MACROS = u_chan0:R0 u_chan1:MY u_chan2:R0 u_chan3:MY \
  $(foreach channel,0 1 2 3,$(call SRAM_NAME,$(channel),0):MY $(call SRAM_NAME,$(channel),1):R0 \
    $(call SRAM_NAME,$(channel),2):MY $(call SRAM_NAME,$(channel),3):R0)

# Scan
# The top's own four chains follow the partitions' 32 on scan_in and scan_out, and
# cross its six clock trees through lockup latches.
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32

# Placement
export PLACE_DENSITY = 0.60
export PLACED_UTILIZATION_MAX = 75
export REPAIR_AFTER_PLACEMENT = 1

# Clock tree
# The clk_rx branches of the north channels and the soft-output strip cross the south
# partitions, over which only M7 and the M6 bands are open.
export CTS_TRUNK_LAYERS = M5-M7
# The partition's clk_rx insertion at SS, from the max_clock_tree_path of its slow view
# (296 to 327 ps over its slew range), which the strip branches are delayed to.
export PARTITION_RX_INSERTION_PS = 305
# The clk_tx root branch (port and reset registers) lands this much ahead of the gated
# registers' estimated mean, for the estimate's error on the long gated trees.
export TX_ROOT_AHEAD_PS = 20

# Hold repair
# Hold repair at the tree and on global routes keeps this much setup slack. Without it,
# it padded the ADC inputs' port registers 30 to 57 ps past the hold margin, and left
# them down to +3.8 ps of setup in the flow and -3.1 ps at sign-off (run
# eq_top-signoff-12).
export HOLD_SETUP_MARGIN = 15
# Shift-mode hold at the output ports is met by delay cells ahead of the port buffers,
# with this margin (shift_hold.tcl).
export SHIFT_HOLD_OUTPUTS = *
export SHIFT_HOLD_OUTPUT_MARGIN = 15
