# Detailed placement and its legality

source $::env(FLOW_COMMON)/setup.tcl

detailed_placement
improve_placement
optimize_mirroring

# Repair round on the legal placement
# At the top, legalizing moves port registers up to 100 um from where repair buffered
# them. Setup repair then takes out buffers behind the partitions' output
# pins and leaves their slew over the limit, so the design rules are repaired twice.
if {$::env(REPAIR_AFTER_PLACEMENT)} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  repair_design
  repair_timing -setup
  detailed_placement
  optimize_mirroring
}
check_placement -verbose

# Every cell, repair buffers included, on the supply nets
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_3_dpl
write_verilog $::env(BUILD_DIR)/3_3_dpl.v
