# Timing-driven global placement between the level's own set-up and its clock cells, then scan chains

source $::env(FLOW_COMMON)/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {[file exists $::env(LEVEL_DIR)/place.tcl]} {
  source $::env(LEVEL_DIR)/place.tcl
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

if {[file exists $::env(LEVEL_DIR)/clock.tcl]} {
  source $::env(LEVEL_DIR)/clock.tcl
}
if {$::env(SCAN_CHAINS) > 0} {
  source $::env(FLOW_COMMON)/scan_stitch.tcl
}

save_stage 3_1_gpl
