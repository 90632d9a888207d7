# Detailed placement and its legality

source $::env(FLOW_COMMON)/setup.tcl

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Every cell, repair buffers included, on the supply nets
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_3_dpl
write_verilog $::env(BUILD_DIR)/3_3_dpl.v
