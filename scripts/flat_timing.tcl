# Flat timing of the top and every copy of its partition, at one corner and in one mode

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set base $::env(FLAT_OUT)/${mode}_$corner
set estimate [expr {$::env(FLAT_TOP_PARASITICS) eq "estimate"}]
file mkdir $::env(FLAT_OUT)

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join [lmap item $items { json_string $item }] {, }]\]"
}

# Libraries of one corner
# Each session reads one corner, as the partition's own views were written, so that no
# figure of another corner leaks into this one.
foreach lib [concat $::env(FLAT_LIB_FILES) $::env(FLAT_MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Netlists
# The partition's netlist is read as a module, so that each copy is a hierarchical
# instance with its own cells and no Liberty view stands in for it.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)

set copies {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {
  if {![get_property $cell is_hierarchical]} {
    error "[get_full_name $cell] is linked as a cell of a library, not as the partition's netlist"
  }
  lappend copies [get_full_name $cell]
}
if {![llength $copies]} {
  error "the top holds no instance of $::env(FLAT_PARTITION)"
}

# Timer settings
# A copy's cells must be timed with the delay model of the partition's own sessions, and
# what keeps them so depends on the timer, so it comes from the tools' settings (run flat-1).
source $::env(FLAT_TIMER_SETUP)

# Cells that no library describes become empty boxes. Only the kit's fillers, taps and
# decaps may be among them, since they have no signal pins.
set empty {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr empty [get_property $cell ref_name]
  }
}
set unknown_cells {}
set physical_cells 0
dict for {name count} $empty {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    incr physical_cells $count
  } else {
    lappend unknown_cells "$name $count"
  }
}

# Parasitics
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
  if {![file readable $spef]} {
    error "missing SPEF $spef"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# A driver without parasitics is accepted only where its net has no load, as for the
# unused outputs of full adders, which the router never wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded_drivers 0
set annotation_count 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    incr annotation_count $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set others 0
  set outputs 0
  if {[llength $net]} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] - [llength $driver]}]
    set outputs [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$section eq "none" && $others == 0 && $outputs == 0} {
    incr unloaded_drivers
  } else {
    lappend unannotated "$name ($section)"
  }
}

# Constraints
# A routed top has its tree, so clocks are propagated and port budgets count from the
# registers' mean arrival. The estimate comes from a placed top without a tree, so every
# clock stays ideal there.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Slack
# Setup is judged at the slow corner only, hold at both.
set setup_wns null
set setup_tns null
set setup_failing 0
if {$corner eq "slow"} {
  set setup_wns [format %.2f [worst_slack -max]]
  set setup_tns [format %.1f [total_negative_slack -max]]
  set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}
set hold_wns [format %.2f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# Unconstrained endpoints
with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
# An input port that drives nothing has no path to constrain, such as the low AXI address
# bits of a word-aligned slave.
set unconstrained {}
set unused_inputs {}
set unconstrained_count 0
foreach line [split $unconstrained_text "\n"] {
  regexp {There (?:are|is) (\d+) unconstrained} $line -> unconstrained_count
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  set loads 1
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
  }
  if {!$loads} {
    lappend unused_inputs $name
  } else {
    lappend unconstrained $name
  }
}

# Paths across each copy's edge, clocks left out
proc boundary_pins {copy} {
  set pins {}
  foreach pin [get_pins $copy/*] {
    if {[lsearch -exact {clk_rx clk_tx scan_clk} [get_property $pin name]] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_through {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return null
  }
  set path [lindex $paths 0]
  format {{"slack_ps": %.2f, "startpoint": %s, "endpoint": %s}} [get_property $path slack] \
    [json_string [get_full_name [get_property $path startpoint]]] \
    [json_string [get_full_name [get_property $path endpoint]]]
}

set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set boundary {}
foreach copy $copies {
  set pins [boundary_pins $copy]
  set figures {}
  foreach side $sides {
    lappend figures "[json_string [dict get {max setup min hold} $side]]: [worst_through $pins $side]"
  }
  lappend boundary "[json_string $copy]: {[join $figures {, }]}"
}

# Text report
set channel [open $base.txt w]
puts $channel "Flat timing, $mode mode, $corner corner"
puts $channel "Top parasitics: [expr {$estimate ? {estimated from placement, with ideal clocks (not a sign-off figure)} : $::env(FLAT_TOP_SPEF)}]"
puts $channel "Partition parasitics: $::env(FLAT_PARTITION_SPEF) for [join $copies {, }]"
puts $channel ""
close $channel
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $base.txt
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $base.txt
foreach copy $copies {
  set pins [boundary_pins $copy]
  foreach side $sides {
    set channel [open $base.txt a]
    puts $channel "\nAcross the edge of $copy, [dict get {max setup min hold} $side]"
    close $channel
    report_checks -through $pins -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 >> $base.txt
  }
}
set channel [open $base.txt a]
puts $channel "\nUnconstrained endpoints: [llength $unconstrained]"
puts $channel $unconstrained_text
puts $channel "\nDrivers without parasitics on nets with loads: [llength $unannotated]"
foreach name $unannotated {
  puts $channel "  $name"
}
puts $channel "Drivers without parasitics on nets without loads: $unloaded_drivers"
close $channel

# Figures
set channel [open $base.json w]
puts $channel "{"
puts $channel "  \"mode\": [json_string $mode], \"corner\": [json_string $corner],"
puts $channel "  \"top_parasitics\": [json_string [expr {$estimate ? {estimate} : {extracted}}]],"
puts $channel "  \"top_spef\": [json_string $::env(FLAT_TOP_SPEF)], \"partition_spef\": [json_string $::env(FLAT_PARTITION_SPEF)],"
puts $channel "  \"copies\": [json_list $copies],"
puts $channel "  \"cells\": [llength [get_cells -hierarchical -filter {is_hierarchical == false} *]], \"physical_cells\": $physical_cells,"
puts $channel "  \"unknown_cells\": [json_list $unknown_cells],"
puts $channel "  \"setup_wns_ps\": $setup_wns, \"setup_tns_ps\": $setup_tns, \"setup_failing_endpoints\": $setup_failing,"
puts $channel "  \"hold_wns_ps\": $hold_wns, \"hold_tns_ps\": $hold_tns, \"hold_failing_endpoints\": $hold_failing,"
puts $channel "  \"unconstrained_endpoints\": [json_list $unconstrained], \"unused_inputs\": [json_list $unused_inputs],"
puts $channel "  \"unannotated_drivers\": [json_list $unannotated], \"unloaded_drivers_without_parasitics\": $unloaded_drivers,"
puts $channel "  \"annotation_count\": $annotation_count, \"unconstrained_count\": $unconstrained_count,"
puts $channel "  \"boundary\": {[join $boundary {, }]}"
puts $channel "}"
close $channel
puts "flat timing: [file tail $base].json written"
