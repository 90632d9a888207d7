# Session setup shared by every stage: technology, cells, slow-corner timing and the design

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
# A timing view of another corner reads that corner's libraries.
if {[info exists ::env(VIEW_LIB_FILES)]} {
  set libraries $::env(VIEW_LIB_FILES)
  set ::timing_view 1
} else {
  set libraries $::env(SLOW_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_COMMON)/procs.tcl

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}
