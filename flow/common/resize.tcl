# Electrical and setup repair after global placement

source $::env(FLOW_COMMON)/setup.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

save_stage 3_2_resize
