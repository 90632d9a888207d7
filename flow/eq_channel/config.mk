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
# The outline is fixed at the size that 66% gives for the netlist of release 1.0 (12,034 um2
# of scan netlist, 198.288 x 95.040 um die), so that a netlist change shows as utilization.
export CORE_SIZE = 196.128 92.88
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
# The flat timing of the die once read a copy's paths up to 26 ps slower than the
# partition alone, which a 20 ps margin here covered. The cause was the layout timer's
# delay for inputs that switch together, which it applied on the hierarchical flat die
# only (flat-1), and with it off the two agree. The margin is back at 10 ps, as in the
# closure runs up to closure-14.
export SETUP_SLACK_MARGIN = 10

# Shift hold
# The estimate's error on the transmit-window inputs in this mode was 41 ps (shift_hold.tcl).
export SHIFT_HOLD_PORTS = txw_*
export SHIFT_HOLD_PORT_MARGIN = 50
# The same error left the clk_rx to clk_tx pointer synchronizers with +3.9 ps at SS after
# routing, so their first stages are delayed below 60 ps of estimated slack, not 30.
export SYNC_HOLD_MARGIN = 60
