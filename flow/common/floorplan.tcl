# Floorplan: outline from the scan netlist's area, rows, tracks, the level's pins and
# keep-outs, taps and power grid

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Core from the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_exempt [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

# The height is a whole multiple of eight rows (2.16 um) and the width of eight sites
# (0.432 um), both whole numbers of M4 and M5 tracks. Once the outline is fixed
# (CORE_SIZE, width and height), it stays whatever the netlist's area.
set core_height [expr {2.16 * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / 2.16)}]
set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: scan netlist %.1f um2, core %.2f x %.2f um, %.1f%% utilization" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pins, keep-outs and clock roots of the level
source $::env(LEVEL_DIR)/floorplan.tcl

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Power grid
source $::env(LEVEL_DIR)/pdn.tcl
pdngen
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_1_floorplan
