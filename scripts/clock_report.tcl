# Clock arrival figures of a layout at one corner, written as JSON for clock_report.py

set corner $::env(CLOCK_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock gate that a register's clock passes, or an empty string. Buffers and
# inverters of the tree are walked through.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return [$cell getName] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc json_number {value} {
  format %.2f $value
}

# Clock pins
# Arrival counts from the clock's partition pin, so the input driver's own delay is
# taken off. The pin's arrival is read at the first cell it reaches.
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} continue
  set port [get_name [lindex $sources 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set first {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend first [lindex [arrivals [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] 0]
    }
  }
  if {[llength $first] == 0} continue
  dict set clocks $name port $port
  dict set clocks $name pin_ps [tcl::mathfunc::min {*}$first]
}

# Registers
# Each register's arrival is taken midway between early and late, as sign-off's mean
# arrival does, so that skew leaves out the derates. Insertion keeps them: its minimum
# is the earliest early arrival and its maximum the latest late one.
set gates {}
dict for {name info} $clocks {
  set pin_ps [dict get $info pin_ps]
  set flops 0
  set gated 0
  set early {}
  set late {}
  set middle {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_name [$pin instance]]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [arrivals $pin] min max
    if {$min eq "" || $max eq ""} continue
    incr flops
    lappend early [expr {$min - $pin_ps}]
    lappend late [expr {$max - $pin_ps}]
    lappend middle [expr {($min + $max) / 2 - $pin_ps}]
    set gate [gate_of $inst]
    if {$gate ne ""} {
      incr gated
      dict incr gates $gate
    }
  }
  if {$flops == 0} continue
  dict set clocks $name flops $flops
  dict set clocks $name gated_flops $gated
  dict set clocks $name insertion_min_ps [tcl::mathfunc::min {*}$early]
  dict set clocks $name insertion_max_ps [tcl::mathfunc::max {*}$late]
  dict set clocks $name skew_ps [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
}

# Clock gates
# The enable's setup and hold slack are those of the gate's own clock gating check.
set gate_rows {}
dict for {gate flops} $gates {
  set clock_pin [get_pins $gate/CLK]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  lassign [arrivals $clock_pin] min max
  set pin_ps [dict get $clocks $clock pin_ps]
  set enable [get_pins $gate/ENA]
  lappend gate_rows [format {"%s": {"clock": "%s", "flops": %d, "arrival_min_ps": %s, "arrival_max_ps": %s, "enable_setup_slack_ps": %s, "enable_hold_slack_ps": %s}} \
    $gate $clock $flops [json_number [expr {$min - $pin_ps}]] [json_number [expr {$max - $pin_ps}]] \
    [json_number [get_property $enable slack_max]] [json_number [get_property $enable slack_min]]]
}

set clock_rows {}
dict for {name info} $clocks {
  if {![dict exists $info flops]} continue
  set fields [list [format {"port": "%s"} [dict get $info port]]]
  foreach key {flops gated_flops} {
    lappend fields [format {"%s": %d} $key [dict get $info $key]]
  }
  foreach key {pin_ps insertion_min_ps insertion_max_ps skew_ps} {
    lappend fields [format {"%s": %s} $key [json_number [dict get $info $key]]]
  }
  lappend clock_rows [format {"%s": {%s}} $name [join $fields {, }]]
}

set channel [open $::env(CLOCK_JSON) w]
puts $channel [format {{"corner": "%s", "layout": "%s", "parasitics": "%s", "clocks": {%s}, "gates": {%s}}} \
  $corner [file tail $::env(CLOCK_DB)] $parasitics [join $clock_rows {, }] [join $gate_rows {, }]]
close $channel
puts "clock report: $::env(CLOCK_JSON) written"
