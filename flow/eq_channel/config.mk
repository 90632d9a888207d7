# eq_channel, the channel partition

export DESIGN_NAME = eq_channel
export DESIGN_KIND = block

# Hardened once and placed four times in eq_top, which reads its views
ABSTRACT = 1
ROUTE_IN_CI = 1

# Synthesis
export SYNTH_KEEP_MODULES = chan_input echo_canceller butterfly_fir error_unit tap_update adapt_control tx_window_fifo chan_regs

# Floorplan
export CORE_UTILIZATION = 66
export CORE_ASPECT_RATIO = 0.477
export CORE_MARGIN = 1.08
# The outline is fixed at RTL freeze (193.968 x 92.880 um die), and the RTL changes after it
# fill it more.
export CORE_SIZE = 191.808 90.72
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export M6_BANDS = 6
export M6_BAND_SHARE = 0.333
export SUPPLY_PIN_LAYER = M6

# Pins by edge; the inner (east) edge keeps to the middle half of the height
export PINS_SOUTH = clk_rx rst_rx_n adc_*
export PINS_NORTH = soft_*
export PINS_EAST = clk_tx rst_tx_n txw_* reg_* scan_*
export PINS_WEST =
export PINS_EAST_SPAN = 0.25 0.75
export CENTRED_PINS = clk_rx
export MACROS =

# Scan
export SCAN_CHAINS = 8

# Equivalence
export EQUIV_CLOCKS = clk_rx clk_tx scan_clk

# Placement
export PLACE_DENSITY = 0.70
export PLACED_UTILIZATION_MAX = 75

# Repair
# The flat timing of the die read setup inside a partition about 8 ps worse than the
# partition alone (run closure-4), and 26 ps worse on one error-unit path in closure-14,
# where the clock sides agree and three cells of the data path read slower. Margins of
# 25 and 30 ps took the SLVT share over 35% (closure-15, closure-16).
export SETUP_SLACK_MARGIN = 20
