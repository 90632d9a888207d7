# Channel clk_tx gates, each at the centre of what it clocks

set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# A channel gate clocks its history's flops and SRAMs and the partition's clk_tx pin, all
# in or beside the spine, so its centre of sinks lies in the street next to the SRAM group.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue

  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} continue
  set x [expr {[$core xMin] + $site_width * round(($sum_x / $sinks - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + $row_height * round(($sum_y / $sinks - [$core yMin]) / $row_height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "clock: %s at (%.2f, %.2f) um for %d sinks" [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sinks]
}
