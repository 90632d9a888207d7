# Channel clk_tx gates, beside the clk_tx root

# Each gate's clock pin must be at most 150 ps after the clk_tx pin. At the centre of its
# sinks, next to the SRAM group, a gate sat about 200 um down the spine and four tree
# levels behind the root, 190 ps after the pin at SS. Beside the root each gate instead
# drives its own branch down the spine, which the tree balances like any other.
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set root [lindex [insts_matching $block u_tx_clock_mux.*] 0]
lassign [$root getLocation] root_x root_y

set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set x [expr {$root_x - round(12.0 * $dbu) - $site_width * 4 * ($index % 2)}]
  set y [expr {$root_y + $row_height * (2 * ($index / 2) - 2)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "clock: %s at (%.2f, %.2f) um" [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
