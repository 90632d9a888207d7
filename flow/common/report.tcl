# Timing and size of a saved stage in one mode, at the slow corner

source $::env(FLOW_COMMON)/setup.tcl

set mode $::env(REPORT_MODE)
set stage [file rootname [file tail $::env(STAGE_IN)]]
set base $::env(BUILD_DIR)/reports/${stage}_$mode

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $base.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $base.electrical.txt
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $base.checks.txt
check_setup -verbose -unconstrained_endpoints > $base.unconstrained.txt

# The synchronizer behind an asynchronous input has no clocked arrival, so check_setup
# lists it. Only its bound by set_max_delay from the port counts.
proc unbounded_endpoints {path} {
  set unbounded {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend unbounded $name
    }
  }
  close $channel
  return $unbounded
}

# A register clock pin that a port held by case analysis drives through buffers (a
# partition's scan_clk pin in the functional mode, whose view carries its shift arcs) is
# unclocked on purpose.
proc held_by_case {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      return [expr {$port ne "" && [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"}]
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} { return 0 }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return 0
}

proc count_warnings {path} {
  set total 0
  set unclocked 0
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {There (?:are|is) (\d+) unclocked register} $line]} {
      set unclocked 1
    } elseif {[regexp {There (?:are|is) (\d+)} $line -> count]} {
      set unclocked 0
      incr total $count
    } elseif {$unclocked && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0 || ![held_by_case $pin]} { incr total }
    }
  }
  close $channel
  return $total
}

proc violations {path} {
  set total 0
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} { incr total }
  }
  close $channel
  return $total
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set scan_flops 0
set plain_flops 0
set slvt_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {[string match DFF* $name]} { incr plain_flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $base.json w]
puts $channel [format {{"stage": "%s", "mode": "%s", "setup_wns_ps": %.2f, "setup_tns_ps": %.1f, "hold_wns_ps": %.2f, "hold_tns_ps": %.1f, "constraint_warnings": %d, "electrical_violations": %d, "cells": %d, "cell_area_um2": %.1f, "core_area_um2": %.1f, "utilization_pct": %.2f, "scan_flops": %d, "plain_flops": %d, "slvt_pct": %.2f}} \
  $stage $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
  [expr {[count_warnings $base.checks.txt] + [llength [unbounded_endpoints $base.unconstrained.txt]]}] \
  [violations $base.electrical.txt] \
  $cells $cell_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $scan_flops $plain_flops \
  [expr {100.0 * $slvt_cells / $cells}]]
close $channel
puts "report: [file tail $base].json written"
