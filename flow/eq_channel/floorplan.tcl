# eq_channel pins, M6 bands and clock roots

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Clock pins
# clk_rx enters at the centre of the south edge, where its trunk starts.
set centre [expr {$die_width / 2}]
place_pin -pin_name clk_rx -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_rx_n -layer M5 -location [list [expr {$centre + 1.0}] 0] -force_to_die_boundary
place_pin -pin_name clk_tx -layer M4 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

# ADC and soft-symbol buses
# Each bus is spread in bit order over the width, X polarization to the west and Y to the
# east, so that the top's buses cross the partition evenly and its input and output
# registers spread along their edges. The middle 4 um of the south edge stay free for
# clk_rx and rst_rx_n.
proc spread_pins {names y left right} {
  set step [expr {($right - $left) / [llength $names]}]
  set x [expr {$left + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
set edge_margin 2.0
spread_pins [lsort -dictionary [port_names $block {adc_x_*}]] 0 $edge_margin [expr {$centre - 2.0}]
spread_pins [lsort -dictionary [port_names $block {adc_y_*}]] 0 [expr {$centre + 2.0}] [expr {$die_width - $edge_margin}]
spread_pins [concat [lsort -dictionary [port_names $block {soft_x_*}]] soft_valid \
  [lsort -dictionary [port_names $block {soft_y_*}]]] $die_height $edge_margin [expr {$die_width - $edge_margin}]

# The inner edge faces the top's central channel. Its pins keep to the middle half of the
# height, where the transmit window and register buses arrive from the spine.
lassign $::env(PINS_EAST_SPAN) low high
set_io_pin_constraint -region right:[expr {$die_height * $low}]-[expr {$die_height * $high}] \
  -pin_names [port_names $block $::env(PINS_EAST)]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# M6 bands for the top's crossing buses
# Every band sits at the top of its share of the core height and is a whole number of M6
# tracks. Routing here may not use them, while the abstract leaves them open to the top.
set m6 [$tech findLayer M6]
set m6_pitch [expr {[$m6 getPitch] / double($dbu)}]
set band_period [expr {$core_height / $::env(M6_BANDS)}]
set band_height [expr {$m6_pitch * round($band_period * $::env(M6_BAND_SHARE) / $m6_pitch)}]
for {set band 0} {$band < $::env(M6_BANDS)} {incr band} {
  set top [expr {$core_bottom + ($band + 1) * $band_period}]
  set bottom [expr {$top - $band_height}]
  odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}
puts [format "floorplan: %d M6 bands of %.3f um every %.3f um" $::env(M6_BANDS) $band_height $band_period]

# Clock roots
# Each clock mux sits beside its clock pin, so that the trunks start at the edge.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach inst [net_loads [[$block findBTerm clk_rx] getNet]] {
  place_on_row $inst [expr {$die_width / 2}] $core_bottom FIRM
}
foreach inst [net_loads [[$block findBTerm clk_tx] getNet]] {
  place_on_row $inst [expr {$core_right - 2.0}] [expr {$die_height / 2}] FIRM
}
