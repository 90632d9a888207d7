# Views of a routed block for the level above: a LEF abstract and a Liberty model of one
# corner in one mode, with the block's clock tree and extracted parasitics

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set block [ord::get_db_block]
set out $::env(BUILD_DIR)/abstract
file mkdir $out
set view $out/$::env(DESIGN_NAME)_$::env(VIEW_CORNER)

set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) ${view}_$::env(VIEW_MODE).lib

# The level above times both modes on one Liberty, which the shift session joins from
# the two models of its corner: the shift arcs of the scan and reset pins.
if {$::env(VIEW_MODE) eq "shift"} {
  exec $::env(PYTHON) $::env(FLOW_COMMON)/merge_views.py ${view}_func.lib ${view}_shift.lib ${view}.lib \
    scan_clk {*}$::env(VIEW_SHIFT_PINS) >@ stdout
}

# The M6 bands are blocked for the block's own router and open to the level above, so
# they are taken out of this session before the abstract is written.
if {$::env(VIEW_CORNER) eq "slow" && $::env(VIEW_MODE) eq "func"} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/$::env(DESIGN_NAME)_drawn.lef
  exec $::env(PYTHON) $::env(FLOW_COMMON)/abstract_pins.py $out/$::env(DESIGN_NAME)_drawn.lef \
    $out/$::env(DESIGN_NAME).lef >@ stdout
  file delete $out/$::env(DESIGN_NAME)_drawn.lef
}
