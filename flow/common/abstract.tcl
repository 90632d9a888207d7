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

  # The abstract draws no cut layers, so the level above could land a via on a pin within
  # cut spacing of the block's own via under it (run eq_top-signoff-2, V4.S.1-2-3). The
  # cuts in a band along the edge, where every pin lies, go to abstract_pins.py, which
  # keeps those beside the pins and the edge as obstructions.
  set band_um 10.0
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band [expr {round($band_um * $dbu)}]
  set cuts [open $out/$::env(DESIGN_NAME)_cuts.txt w]
  puts $cuts "band $band_um"
  set shape [odb::dbShape]
  set wire_shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set placed {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire_shapes begin $wire
      while {[$wire_shapes next $shape]} {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set frame [$via getBBox]
        lappend placed $via [expr {[$shape xMin] - [$frame xMin]}] [expr {[$shape yMin] - [$frame yMin]}]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend placed $via {*}[$box getViaXY]
      }
    }
    foreach {via x y} $placed {
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        set x_low [expr {$x + [$box xMin]}]
        set y_low [expr {$y + [$box yMin]}]
        set x_high [expr {$x + [$box xMax]}]
        set y_high [expr {$y + [$box yMax]}]
        if {$x_low - [$die xMin] > $band && [$die xMax] - $x_high > $band
            && $y_low - [$die yMin] > $band && [$die yMax] - $y_high > $band} continue
        puts $cuts [format "%s %.4f %.4f %.4f %.4f" [$layer getName] \
          [expr {double($x_low - [$die xMin]) / $dbu}] [expr {double($y_low - [$die yMin]) / $dbu}] \
          [expr {double($x_high - [$die xMin]) / $dbu}] [expr {double($y_high - [$die yMin]) / $dbu}]]
      }
    }
  }
  close $cuts

  # The writer merges shapes closer than its bloat into one obstruction, so a pin's stub
  # and another net's wire further along the same track can come out as one rectangle
  # (run eq_top-signoff-3: the level above landed a via 0.4 um past the end of the
  # adc_y_q[3] stub, on no metal, an LVS open). abstract_pins.py takes into a pin only
  # what the pin's own net draws, from this list of each signal pin net's metal.
  set own [open $out/$::env(DESIGN_NAME)_own.txt w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire_shapes begin $wire
      while {[$wire_shapes next $shape]} {
        if {![$shape isVia]} {
          lappend boxes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set frame [$via getBBox]
        set x [expr {[$shape xMin] - [$frame xMin]}]
        set y [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend boxes [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    }
    foreach {layer x_low y_low x_high y_high} $boxes {
      puts $own [format "%s %s %.4f %.4f %.4f %.4f" [$bterm getName] $layer \
        [expr {double($x_low - [$die xMin]) / $dbu}] [expr {double($y_low - [$die yMin]) / $dbu}] \
        [expr {double($x_high - [$die xMin]) / $dbu}] [expr {double($y_high - [$die yMin]) / $dbu}]]
    }
  }
  close $own

  # The writer also draws the pins along an edge, and the gaps between them, as one
  # obstruction as deep as the pins, which the level above's wire on a pin then overlaps
  # (closure-22: a spacing marker of the top's router check at u_chan3/scan_in[4]).
  # abstract_pins.py draws such a strip again from the metal that lies in it, from this
  # list of every net's routing-layer metal within 0.3 um of the edge.
  set edge_um 0.3
  set edge [expr {round($edge_um * $dbu)}]
  set metal [open $out/$::env(DESIGN_NAME)_edge.txt w]
  puts $metal "band $edge_um"
  proc edge_metal {metal die edge kind layer x_low y_low x_high y_high} {
    if {$x_low - [$die xMin] > $edge && [$die xMax] - $x_high > $edge
        && $y_low - [$die yMin] > $edge && [$die yMax] - $y_high > $edge} return
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $metal [format "%s %s %.4f %.4f %.4f %.4f" $kind $layer \
      [expr {double($x_low - [$die xMin]) / $dbu}] [expr {double($y_low - [$die yMin]) / $dbu}] \
      [expr {double($x_high - [$die xMin]) / $dbu}] [expr {double($y_high - [$die yMin]) / $dbu}]]
  }
  foreach net [$block getNets] {
    set kind net
    foreach bterm [$net getBTerms] { set kind pin:[$bterm getName] }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire_shapes begin $wire
      while {[$wire_shapes next $shape]} {
        if {![$shape isVia]} {
          edge_metal $metal $die $edge $kind [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set frame [$via getBBox]
        set x [expr {[$shape xMin] - [$frame xMin]}]
        set y [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          edge_metal $metal $die $edge $kind [$layer getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach piece [$via getBoxes] {
            set layer [$piece getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            edge_metal $metal $die $edge net [$layer getName] [expr {$x + [$piece xMin]}] \
              [expr {$y + [$piece yMin]}] [expr {$x + [$piece xMax]}] [expr {$y + [$piece yMax]}]
          }
          continue
        }
        edge_metal $metal $die $edge net [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  # The list holds wires alone: the kit's cells draw on M1 and M2, which hold no pin of
  # the block, and the block has no macro. An instance near the edge that draws higher
  # stops the abstract.
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] - [$die xMin] > $edge && [$die xMax] - [$bbox xMax] > $edge
        && [$bbox yMin] - [$die yMin] > $edge && [$die yMax] - [$bbox yMax] > $edge} continue
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni {M1 M2}} {
        error "abstract: [$inst getName] ([$master getName]) draws on [$layer getName] within $edge_um um of the edge"
      }
    }
  }
  close $metal

  exec $::env(PYTHON) $::env(FLOW_COMMON)/abstract_pins.py $out/$::env(DESIGN_NAME)_drawn.lef \
    $out/$::env(DESIGN_NAME)_cuts.txt $out/$::env(DESIGN_NAME)_own.txt $out/$::env(DESIGN_NAME)_edge.txt \
    $out/$::env(DESIGN_NAME).lef >@ stdout
  file delete $out/$::env(DESIGN_NAME)_drawn.lef $out/$::env(DESIGN_NAME)_cuts.txt $out/$::env(DESIGN_NAME)_own.txt \
    $out/$::env(DESIGN_NAME)_edge.txt
}
