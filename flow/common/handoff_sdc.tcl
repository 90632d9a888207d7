# Constraints of one mode as the timer read them, for the hand-off

source $::env(FLOW_COMMON)/setup.tcl

write_sdc -digits 4 $::env(SDC_OUT)
