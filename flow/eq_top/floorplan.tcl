# eq_top partitions, history SRAMs and pins

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step {direction nearest}} {
  set steps [expr {$value / $step}]
  switch $direction {
    up      { set steps [expr {ceil($steps - 1e-6)}] }
    down    { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $step}]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set partitions [instances_of $block eq_channel]
set srams [instances_of $block fakeram_256x64]
if {[llength $partitions] != 4 || [llength $srams] != 16} {
  error "expected 4 eq_channel and 16 fakeram_256x64 instances, found [llength $partitions] and [llength $srams]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Partitions
# The west column is R0 and the east column MY, so every inner edge faces the central
# channel and no copy is flipped north to south. Corners are snapped to 0.192 um, the
# common step of the M4, M5 and M6 tracks. A mirrored copy's M5 pins land at x + width -
# pin, so its corner is moved on by (2 offset - width) modulo the M5 pitch to keep them
# on track.
set track_step 0.192
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_offset [microns [lindex $m5_tracks 0]]
set m5_pitch [microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set mirror_shift [expr {fmod(fmod(2 * $m5_offset - $partition_width, $m5_pitch) + $m5_pitch, $m5_pitch)}]
set row_height 0.270
set strip_height [expr {16 * $row_height}]
set strip_gap [expr {4 * $row_height}]

# The central channel is at most 12 um, and narrower where two partitions leave less.
# Under 4 um there is no room for the buffers of the partitions' inner pins.
set center_x [expr {($core_left + $core_right) / 2}]
set channel_width [expr {min(12.0, $core_right - $core_left - 2 * $partition_width)}]
set west_x [snap [expr {$center_x - $channel_width / 2 - $partition_width}] $track_step up]
set east_x [expr {[snap [expr {$center_x + $channel_width / 2}] $track_step down] + $mirror_shift}]
set south_y [snap [expr {$core_bottom + $strip_height + $strip_gap}] $track_step up]
set north_y [snap [expr {$core_top - $strip_height - $strip_gap - $partition_height}] $track_step down]
set channel_width [expr {$east_x - $west_x - $partition_width}]
if {$channel_width < 4.0 || $east_x + $partition_width > $core_right} {
  error [format "partitions do not fit across the core: central channel %.3f um" $channel_width]
}

foreach inst $partitions place [list \
    [list $west_x $south_y R0] [list $east_x $south_y MY] \
    [list $west_x $north_y R0] [list $east_x $north_y MY]] {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: partitions %.3f x %.3f um, central channel %.3f um, spine %.3f um" \
  $partition_width $partition_height $channel_width [expr {$north_y - $south_y - $partition_height}]]

# History SRAMs
# A channel's SRAMs share its gated clk_tx net with the partition's clk_tx pin, which
# ties each SRAM to its channel whatever the RTL calls it.
proc channel_of {sram partitions} {
  set clock_net [[$sram findITerm clk] getNet]
  foreach inst $partitions number {0 1 2 3} {
    if {[[$inst findITerm clk_tx] getNet] eq $clock_net} {
      return $number
    }
  }
  error "[$sram getName]: its clock net reaches no partition's clk_tx pin"
}

foreach number {0 1 2 3} {
  set channel_srams($number) {}
}
foreach sram $srams {
  lappend channel_srams([channel_of $sram $partitions]) $sram
}

# Two rows of eight in the middle of the spine, channels 0 and 1 to the south and 2 and 3
# to the north. Each channel's four form two pairs whose pin edges face each other across
# a 10 um pin channel, and every group ends at the central channel. The streets left
# between the rows and the partitions carry the history logic and the partitions' buses.
set pin_channel 10.0
set pair_gap 2.16
set row_gap 2.16
set spine_middle [expr {($south_y + $partition_height + $north_y) / 2}]
set south_row_y [snap [expr {$spine_middle - $row_gap / 2 - $sram_height}] $track_step down]
set north_row_y [snap [expr {$spine_middle + $row_gap / 2}] $track_step up]
if {$south_row_y < $south_y + $partition_height + 4.0} {
  error [format "the spine of %.3f um is too short for two SRAM rows" [expr {$north_y - $south_y - $partition_height}]]
}
set pair_width [expr {2 * $sram_width + $pin_channel}]
set group_width [expr {2 * $pair_width + $pair_gap}]
set west_group_x [expr {$west_x + $partition_width - $group_width}]
set east_group_x $east_x

set group_places [list \
  0 [list $west_group_x $south_row_y] 1 [list $east_group_x $south_row_y] \
  2 [list $west_group_x $north_row_y] 3 [list $east_group_x $north_row_y]]
foreach {number place} $group_places {
  lassign $place group_x row_y
  if {[llength $channel_srams($number)] != 4} {
    error "channel $number has [llength $channel_srams($number)] SRAMs, not 4"
  }
  foreach sram $channel_srams($number) slot {0 1 2 3} {
    set x [expr {$group_x + ($slot / 2) * ($pair_width + $pair_gap)}]
    if {$slot % 2 == 0} {
      set orientation MY
    } else {
      set x [expr {$x + $sram_width + $pin_channel}]
      set orientation R0
    }
    place_macro -macro_name [$sram getName] -location [list [snap $x $track_step] $row_y] \
      -orientation $orientation -exact
    $sram setPlacementStatus FIRM
  }
}

# Rows clear of the macros
# The halo also empties the 2.16 um gaps between the backs of two pairs and between the
# two rows.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

source $::env(LEVEL_DIR)/pins.tcl
