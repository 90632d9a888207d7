# Constraints of one mode as the timer read them on the routed layout, for the hand-off

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(SDC_OUT)
