# eq_top power grid: M1/M2 rails, M5 straps, M8/M9 mesh, M7 over the partitions

# Partition pins on the south and north edges are M5 wires, and the top's M5 straps run
# along the same columns. Where a strap ended just short of a pin in its column, the router
# could reach that pin only from the side, beside the strap's end, and left an end-of-line
# and a spacing marker there (runs/eq_top-closure.rst, closure-17). An M5 obstruction of
# 1.5 um in front of each such pin, 0.3 um wider on each side, cuts the straps back from it
# while pdngen builds the grid; eq_top's placement set-up removes the obstructions again,
# so that the router reaches each pin straight from outside.
set pin_keepout_depth 1500
set pin_keepout_side 300
set m5 [[ord::get_db_tech] findLayer M5]
set pin_keepouts 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "eq_channel"} continue
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$outline yMin]} {
      set y0 [expr {[$outline yMin] - $pin_keepout_depth}]
      set y1 [$outline yMin]
    } elseif {[$pin yMax] == [$outline yMax]} {
      set y0 [$outline yMax]
      set y1 [expr {[$outline yMax] + $pin_keepout_depth}]
    } else {
      continue
    }
    odb::dbObstruction_create $block $m5 [expr {[$pin xMin] - $pin_keepout_side}] $y0 \
      [expr {[$pin xMax] + $pin_keepout_side}] $y1
    incr pin_keepouts
  }
}
puts "pdn: $pin_keepouts M5 keep-outs in front of partition pins"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M7 both run north-south, so the top's own cells reach the M8 mesh from M5
# through stacked vias, and M7 straps are laid only over the partitions.
# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.16

# Default via arrays break V6 spacing and the GDS write of V8, so both get a cut pitch.
# A stack from an M5 strap to an M8 strap lands on M6 as tall as the M8 strap, and M6 may
# be at most 640 nm tall, so those stacks keep to six rows of cuts (about 480 nm).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Supply pins are the partition's own M6 straps, crossed here by M7 straps that rise to
# the M8 mesh. They take about a fifth of the M7 tracks that the crossing buses use.
define_pdn_grid -macro -name partition -cells {eq_channel} -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 7.56
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid partition -layers {M7 M8}

# History SRAMs
# Supply pins are M4 bars across the macro, picked up by dense M5 straps.
define_pdn_grid -macro -name sram -cells {fakeram_256x64} -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
