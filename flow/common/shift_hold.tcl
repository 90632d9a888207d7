# Hold repair in scan shift mode, where scan_clk drives both clock trees

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup_corners.tcl

set block [ord::get_db_block]
if {[file exists $::env(LEVEL_DIR)/shift_clock.tcl]} {
  source $::env(LEVEL_DIR)/shift_clock.tcl
}

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# Output ports
# The ports count from the mean arrival of all registers, and a port register on a strip
# that arrives a little ahead of it (early against late, with derating) misses hold on
# its short path to the port. repair_timing put up to seven buffers on such a path where
# one or two met its margin (+76 ps at FF on soft2_y_q[5] against 10 asked, run
# eq_top-signoff-12), and those cost the functional setup of the port 274 ps at SS
# (-45 ps in the flow and in flat timing). Each output port of SHIFT_HOLD_OUTPUTS under
# SHIFT_HOLD_OUTPUT_MARGIN gets delay cells ahead of its port buffer instead, one a round,
# and is left out of the repair below.
set output_delays 0
set held_outputs {}
if {$::env(SHIFT_HOLD_OUTPUTS) ne ""} {
  set held_outputs [get_ports -quiet $::env(SHIFT_HOLD_OUTPUTS) -filter "direction == output"]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach port $held_outputs {
      if {[get_property $port slack_min] < $::env(SHIFT_HOLD_OUTPUT_MARGIN)} {
        lappend short $port
      }
    }
    puts "shift: round $round, [llength $short] output ports under $::env(SHIFT_HOLD_OUTPUT_MARGIN) ps of hold"
    if {![llength $short]} break
    foreach port $short {
      set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
      set inputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects $driver] -filter "direction == input"]
      if {[llength $driver] != 1 || [llength $inputs] != 1} {
        error "shift: [get_full_name $port] is not driven by a cell of one input"
      }
      # The port buffer is dont_touch, which insert_buffer refuses.
      set buffer [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set touch [$buffer isDoNotTouch]
      $buffer setDoNotTouch false
      incr output_delays
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $inputs \
        -buffer_name output_hold_$output_delays -net_name output_hold_net_$output_delays
      $buffer setDoNotTouch $touch
    }
  }
  set_false_path -hold -to $held_outputs
}
puts "shift: $output_delays delay cells ahead of output ports"

# The resets' removal checks are repaired with hold.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
if {[llength $held_outputs]} {
  unset_path_exceptions -hold -to $held_outputs
}

# Synchronizer first stages
# They are plain flops, so they capture in this mode too, from registers of the other
# tree, and one came out 1.6 ps short at FF after routing with 18 ps of estimated slack
# here (trial t8). Each that has less than SYNC_HOLD_MARGIN gets a delay cell ahead of
# its D pin. In the functional mode these are crossings, bounded by set_max_delay with
# hundreds of picoseconds to spare.
estimate_parasitics -placement
set sync_delays 0
foreach pin [get_pins -quiet {*first_stage*/D}] {
  if {[get_property $pin slack_min] < $::env(SYNC_HOLD_MARGIN)} {
    incr sync_delays
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name sync_hold_$sync_delays -net_name sync_hold_net_$sync_delays
  }
}
puts "shift: $sync_delays synchronizer first stages delayed"

# Registers behind SHIFT_HOLD_PORTS
# The estimate reads the partition's clk_rx tree in this mode about 50 ps late and its
# clk_tx tree 16 ps late, so the transmit-window inputs, whose budget counts from the
# clk_rx registers, came out 41 ps under their estimate after routing (+35.2 ps placed,
# -6.3 ps routed at SS, on the outline of release 1.1). Their functional paths keep over
# 120 ps of setup, so each register that these ports reach with less than
# SHIFT_HOLD_PORT_MARGIN gets a delay cell ahead of its D pin.
set port_delays 0
if {$::env(SHIFT_HOLD_PORTS) ne ""} {
  estimate_parasitics -placement
  foreach pin [get_fanout -from [get_ports $::env(SHIFT_HOLD_PORTS)] -endpoints_only -flat] {
    if {[get_property $pin name] ne "D"} continue
    if {[get_property $pin slack_min] < $::env(SHIFT_HOLD_PORT_MARGIN)} {
      incr port_delays
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name port_hold_$port_delays -net_name port_hold_net_$port_delays
    }
  }
}
puts "shift: $port_delays registers behind SHIFT_HOLD_PORTS delayed"

# The new buffers are dont_touch. The functional constraints cut hold on most of these
# paths (the FIFO words and pointers, the resets), so a later setup repair in that mode
# would take them out again.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch true
    incr added
  }
}
puts "shift: $added new cells set dont_touch"
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5

save_stage 4_2_shift
