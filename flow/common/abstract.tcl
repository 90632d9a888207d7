# Views of a routed block for the level above: a LEF abstract and a Liberty model of one
# corner, with the block's clock tree and extracted parasitics

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set block [ord::get_db_block]
set out $::env(BUILD_DIR)/abstract
file mkdir $out

set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $out/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

# The M6 bands are blocked for the block's own router and open to the level above, so
# they are taken out of this session before the abstract is written.
if {$::env(VIEW_CORNER) eq "slow"} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/$::env(DESIGN_NAME).lef
}
