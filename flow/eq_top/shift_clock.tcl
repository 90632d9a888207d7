# eq_top scan_clk distribution, in shift mode before its hold repair

source $::env(FLOW_COMMON)/scan_clock.tcl

# In shift mode scan_clk reaches every register through the six clock muxes, which lie at
# the clk_tx root and at the clk_rx pins, hundreds of microns apart. Left to repair's
# buffers, the clk_tx registers were 700 ps later than the strip registers, and hold
# repair gave the soft outputs 900 ps of buffers. The tree builder balances the net into
# the muxes against the trees behind them.

# Partition scan_clk pins
# A partition's registers take scan_clk through its own pin and its own trees, about
# its clk_rx insertion later, which the top's timing views can't show. Those pins leave
# the net here and are fed at the end, each through a branch of its own.
set partition_scan_pins {}
foreach channel {0 1 2 3} {
  set pin [[$block findInst u_chan$channel] findITerm scan_clk]
  lappend partition_scan_pins $pin
  $pin disconnect
}

# Repair's buffers on the net go first, since the tree builder keeps what lies behind
# a buffer.
set repair_buffers {}
set nets [list [$block findNet scan_clk_buffered]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [net_loads $net] {
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend repair_buffers [$load getName]
      lappend nets [[$load findITerm Y] getNet]
    }
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
puts "clock: [llength $repair_buffers] buffers taken off scan_clk"

# The functional trees lie behind the muxes on scan_clk's path, and the tree builder
# resized their buffers (to SLVT and larger), which took 65 ps from the clk_tx branches
# after their trims. They are held while it runs.
set held_clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "scan_clk_buffered"} continue
  set driver [net_driver $net]
  if {$driver ne "" && ![$driver isDoNotTouch]} {
    $driver setDoNotTouch true
    lappend held_clock_cells $driver
  }
}
clock_tree_synthesis -clk_nets {scan_clk_buffered} -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)
foreach inst $held_clock_cells {
  $inst setDoNotTouch false
}
puts "clock: [llength $held_clock_cells] functional clock cells held during the scan_clk tree"
set_propagated_clock [all_clocks]
detailed_placement

# Strip offsets
# The builder balances the strips to the partitions' registers, whose insertion it reads
# from their views, and that left them 150 ps ahead of the top's other registers. In this
# mode every port counts from the mean arrival of all of them, so the soft outputs would
# need that much hold delay, which their functional setup can't spare. Each clk_rx mux
# then takes scan_clk through delay buffers of its own, which the functional mode does not
# see.
set strip_pins [dict create]
set other_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  if {[regexp {^(adc|soft)_} $name]} continue
  if {[string match scan_lockup_* $name] || [string match u_clock_div2.divided_clk* $name]} continue
  lappend other_pins $pin
}
foreach channel {0 1 2 3} {
  dict set strip_pins $channel {}
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {^(adc|soft)_} $name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  foreach channel {0 1 2 3} {
    if {[traces_to [[$inst findITerm CLK] getNet] rx${channel}_south_root]
        || [traces_to [[$inst findITerm CLK] getNet] rx${channel}_north_root]} {
      dict lappend strip_pins $channel $pin
    }
  }
}

# The strips are set to the others' mean. On the routed layout they come up to about
# 40 ps away from this estimate, either way, and a margin for either side costs the
# other its functional setup: 32 ps ahead cost the soft outputs 37 ps of setup through
# their hold buffers, and 40 ps of hold margin on the ports cost the ADC inputs 86 ps.
foreach channel {0 1 2 3} {
  set mux [$block findInst "g_rx_root\\\[$channel\\\].u_rx_clock_mux._03_"]
  trim_scan_clock $mux rx$channel [list mean_of [dict get $strip_pins $channel]] [list mean_of $other_pins]
}

# clk_cfg mux
# The clk_cfg registers are brought to the mean of the others in this mode too. Trimmed
# to the divided clock's arrival, the functional offset, they came 120 ps ahead of that
# mean once their tree was SLVT, and the AXI4-Lite outputs, which count from it, needed
# that much hold delay and still missed by 7 to 10 ps at FF (trials closure-9, -10).
set cfg_mux [$block findInst u_cfg_clock_mux._03_]
set cfg_pins {}
set non_cfg_pins {}
foreach pin $other_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {[traces_to [$iterm getNet] u_cfg_clock_mux._03_]} {
    lappend cfg_pins $pin
  } else {
    lappend non_cfg_pins $pin
  }
}
if {![llength $cfg_pins]} {
  error "clock: no register behind [$cfg_mux getName]"
}
trim_scan_clock $cfg_mux cfg [list mean_of $cfg_pins] [list mean_of $non_cfg_pins]

# Partition scan_clk branches
# Each partition pin gets a buffer of its own beside the scan_clk port buffer, trimmed
# by delay buffers there, so that it arrives its clk_rx insertion ahead of the mean of
# the top's registers and the partition's registers shift with the top's. The branch
# buffer then drives the long wire to the partition: delay buffers beside the pin, at
# the end of that wire, saw 373 ps of slew against the 320 ps limit. A second buffer at
# the end of the wire drives the pin itself, which saw 190 to 204 ps of slew from the
# long wire against the 20 ps that the partition was closed with.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [$block findNet scan_clk_buffered]
lassign [[$block findInst scan_clk_buffer] getLocation] root_x root_y
foreach channel {0 1 2 3} pin $partition_scan_pins {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_clk_chan${channel}_root]
  set branch [odb::dbNet_create $block scan_clk_chan${channel}]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $branch
  place_on_row $buffer [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] PLACED

  set pin_box [$pin getBBox]
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_clk_chan${channel}_pin]
  set pin_net [odb::dbNet_create $block scan_clk_chan${channel}_at_pin]
  [$pin_buffer findITerm A] connect $branch
  [$pin_buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  place_on_row $pin_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}] PLACED
  detailed_placement
  set partition_pin [get_pins u_chan$channel/scan_clk]
  trim_scan_clock $buffer chan$channel [list get_property $partition_pin arrival_max_rise] \
    [list ahead_of_mean $other_pins $::env(PARTITION_RX_INSERTION_PS)]
}

# The functional mode does not time scan_clk, so the repairs after this stage would
# buffer and resize its long nets as data and undo the trims. Every cell and net of its
# distribution, up to the muxes and the partition pins, is dont_touch from here on.
set distribution_cells 0
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  $net setDoNotTouch true
  foreach load [net_loads $net] {
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      $load setDoNotTouch true
      incr distribution_cells
      lappend nets [[$load findITerm Y] getNet]
    }
  }
}
puts "clock: scan_clk distribution of $distribution_cells cells set dont_touch"
