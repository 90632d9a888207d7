# Synthesis of one level by gatesyn

set out $::env(SYNTH_DIR)

# Libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# Design rules
# Registers keep their RTL names and are never joined or inverted, so that sign-off's
# register matching and the equivalence check see the RTL's state.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}

# Sources
set channel [open $::env(RTL_LIST)]
set sources [split [string trim [read $channel]] "\n"]
close $channel

# Hardened blocks stay instances, timed by their Liberty views.
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(DESIGN_NAME) {*}$boxes {*}$sources

# Constraints of the main mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v
