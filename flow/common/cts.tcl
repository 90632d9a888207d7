# Clock tree, then setup and hold repair on propagated clocks at SS and FF

source $::env(FLOW_COMMON)/setup_corners.tcl
set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, for the lower layers. The upper
# branches go on M5 (19 ohm/um), so the tree is sized for that.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

# Port buffers
# Every switching port gets a buffer of its own, so that the wire behind it is driven
# by a cell of the block and not by the outside driver.
buffer_ports -inputs -outputs
detailed_placement

# Level's clock cells
if {[file exists $::env(LEVEL_DIR)/cts.tcl]} {
  source $::env(LEVEL_DIR)/cts.tcl
}

# Clock sources
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# An input that placement's repair had already split between several buffers gets one
# buffer of its own ahead of them, which the port buffering leaves out.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[lsearch -exact $clock_sources [$bterm getName]] >= 0} continue
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] < 2} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_$name]
  set buffered [odb::dbNet_create $block ${name}_port_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  place_on_row $buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] PLACED
  puts "ports: [$bterm getName] buffered ahead of [llength $loads] loads"
}
detailed_placement

# The buffer or inverter at each port other than a clock source is dont_touch from here
# on, since setup repair takes one out where the path gains by it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  if {[lsearch -exact $clock_sources [$bterm getName]] >= 0} continue
  set iterms [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $iterms] != 1} continue
  foreach iterm $iterms {
    set drives [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$drives && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch true
      incr port_buffers
    }
  }
}
puts "ports: $port_buffers port buffers set dont_touch"

# Tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_LEVEL_ARGS)

if {[file exists $::env(LEVEL_DIR)/cts_tree_built.tcl]} {
  source $::env(LEVEL_DIR)/cts_tree_built.tcl
}

# Port budgets now count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_design_rules placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 4_cts
