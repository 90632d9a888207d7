# Global and detailed routing, fillers and the routed views, timed at SS and FF

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup_corners.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Layers
# Clock nets that reach no register (the trunk and upper branches) keep to M5 and M6.
# The level's M6 bands are obstructions in the database, so no layer setting is needed
# to keep them free.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Global route
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
repair_design_rules global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed route
# The DRM's V1 corner spacing is read first, since the technology LEF leaves it out and
# the sign-off deck checks it.
read_lef $::env(FLOW_COMMON)/v1_spacing.lef
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt

# Fillers
# Filler cells only: the kit's decap cells have M1 obstructions that can break spacing
# to wires laid before them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins
drt::check_drc -output_file $reports/5_3_filled_drc.rpt

# The DEF and database go out before extraction, which drops the router's patches.
save_stage 5_route
write_verilog $::env(BUILD_DIR)/5_route.v
set wiring_faults [check_wiring]

# Extracted timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_route.spef
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_route_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/5_route_hold_fast.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/5_route_electrical.txt

set channel [open $reports/5_route_timing.json w]
puts $channel [format {{"stage": "5_route", "setup_wns_ss_ps": %.2f, "setup_tns_ss_ps": %.1f, "hold_wns_ff_ps": %.2f, "hold_tns_ff_ps": %.1f, "wiring_faults": %d}} \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] $wiring_faults]
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
