# Timing of a routed stage with its extracted parasitics, in one mode, at SS and FF

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup_corners.tcl
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set prefix $::env(BUILD_DIR)/reports/$::env(REPORT_STAGE)_$::env(REPORT_MODE)

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup_slow.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
  -digits 1 > ${prefix}_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > ${prefix}_hold_fast.txt

set wiring_faults [check_wiring]
set channel [open ${prefix}_timing.json w]
puts $channel [format {{"stage": "%s", "mode": "%s", "setup_wns_ss_ps": %.2f, "setup_tns_ss_ps": %.1f, "hold_wns_ss_ps": %.2f, "hold_wns_ff_ps": %.2f, "hold_tns_ff_ps": %.1f, "wiring_faults": %d}} \
  $::env(REPORT_STAGE) $::env(REPORT_MODE) \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner slow -min] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] $wiring_faults]
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
