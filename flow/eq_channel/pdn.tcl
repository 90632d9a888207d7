# eq_channel power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Two M6 pairs in every band period, one under the band and one over the band below.
# With a single pair the M5 straps carried the current up to 10 um from a feed and set
# most of the static drop, worst under the top band. The lowest period has no band
# below it, and its lower pair stays 4 um up, because the ADC bus runs along the south
# edge on M6 to the input registers.
set strap_width 0.576
set strap_spacing 0.096
set strap_margin 0.5
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set free_height [expr {$band_period - $band_height}]
set head_offset [expr {$free_height - $strap_margin - $pair_height + $strap_width / 2}]
set foot_offset [expr {$band_period + $strap_margin + $strap_width / 2}]
set south_offset [expr {$free_height / 2 - $strap_width - $strap_spacing / 2}]
foreach strap_offset [list $head_offset $foot_offset] {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $band_period -offset $strap_offset
}
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $core_height -offset $south_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
