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

# Port buffers
# Every port other than a clock source reaches the block's logic through one buffer or
# inverter.
# An unread input has no cell to reach, and an input held by case analysis in this mode
# does not switch.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set port_pin [sta::get_port_pin [get_ports [$bterm getName]]]
  if {[sta::pin_case_logic_value $port_pin] ne "X"} continue
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} continue
  set buffered 1
  foreach iterm $iterms {
    set drives [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$drives && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $iterms] != 1} {
    set buffered 0
  }
  if {!$buffered} {
    lappend unbuffered [$bterm getName]
  }
}
puts "ports: [llength $unbuffered] without a buffer: [lrange $unbuffered 0 9]"
set channel [open ${prefix}_timing.json w]
puts $channel [format {{"stage": "%s", "mode": "%s", "setup_wns_ss_ps": %.2f, "setup_tns_ss_ps": %.1f, "hold_wns_ss_ps": %.2f, "hold_wns_ff_ps": %.2f, "hold_tns_ff_ps": %.1f, "wiring_faults": %d, "unbuffered_ports": %d}} \
  $::env(REPORT_STAGE) $::env(REPORT_MODE) \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner slow -min] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] $wiring_faults \
  [llength $unbuffered]]
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
