# Procedures for the scan_clk distribution in shift mode, where scan_clk takes the place
# of every functional clock behind the clock muxes

proc traces_to {net inst_pattern} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    if {[string match $inst_pattern [$driver getName]]} { return 1 }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc ahead_of_mean {pins offset} {
  expr {[mean_of $pins] - $offset}
}

proc mean_of {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Puts buffers ahead of a clock mux's scan_clk pins, beside the mux.
proc delay_scan_pins {mux scan_pins count tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [[lindex $scan_pins 0] getNet]
    set name scan_clk_${tag}_delay[incr ::scan_delay_count($tag)]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach iterm $scan_pins {
      $iterm disconnect
      $iterm connect $delayed
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
}

proc scan_pins_of {mux} {
  set pins {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [traces_to [$iterm getNet] scan_clk_buffer]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Brings a measured arrival to a target by buffers ahead of a mux's scan pins, in a few
# rounds: the first goes two thirds of the way at a guessed step, the later ones at the
# step that the round before measured.
proc trim_scan_clock {mux tag measure target_proc} {
  set scan_pins [scan_pins_of $mux]
  set step 20.0
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    estimate_global_route
    set target [eval $target_proc]
    set now [eval $measure]
    if {$added > 0} {
      set step [expr {max(5.0, ($now - $before) / $added)}]
    }
    set share [expr {$round == 0 ? 0.67 : 1.0}]
    set count [expr {int(round($share * ($target - $now) / $step))}]
    puts [format "clock: %s at %.1f ps in shift mode, target %.1f ps, %d delay buffers" \
      $tag $now $target [expr {max(0, $count)}]]
    set before $now
    set added [expr {max(0, $count)}]
    if {$count <= 0} break
    delay_scan_pins $mux $scan_pins $count $tag
  }
}
