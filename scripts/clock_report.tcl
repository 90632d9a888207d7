# Clock arrival figures of a layout at one corner and in one mode, written as JSON for
# clock_report.py

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) typical $::env(TYPICAL_LIB_FILES) \
  fast $::env(FAST_LIB_FILES)] $corner]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

set block [ord::get_db_block]
set design [$block getName]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock gate that a clock pin's net passes, or an empty string. Buffers and
# inverters of the tree are walked through.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return [plain_name [$cell getName]] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc pin_clocks {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e12} {
    error "clock report: a figure has no value ($value)"
  }
  format %.2f $value
}

proc json_object {members} {
  set fields {}
  foreach {key value} $members {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}

# JSON reader for the reports that this script writes, since tcllib is not on the
# path of every tool that runs it
proc json_read {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[-+0-9.eE]+|true|false|null|[][{}:,]} $text]
  set index 0
  set value [json_value $tokens index $path]
  if {$index != [llength $tokens]} {
    error "clock report: $path has more than one value"
  }
  return $value
}

proc json_value {tokens index_name path} {
  upvar $index_name index
  set token [lindex $tokens $index]
  incr index
  if {$token eq "\{" || $token eq "\["} {
    set close [expr {$token eq "\{" ? "\}" : "\]"}]
    set value {}
    if {[lindex $tokens $index] eq $close} {
      incr index
      return $value
    }
    while {1} {
      if {$close eq "\}"} {
        set key [json_value $tokens index $path]
        if {[lindex $tokens $index] ne ":"} { error "clock report: $path has no colon after \"$key\"" }
        incr index
        dict set value $key [json_value $tokens index $path]
      } else {
        lappend value [json_value $tokens index $path]
      }
      set token [lindex $tokens $index]
      incr index
      if {$token eq $close} { return $value }
      if {$token ne ","} { error "clock report: $path cannot be read near '$token'" }
    }
  }
  if {[string index $token 0] eq "\""} {
    return [subst -nocommands -novariables [string range $token 1 end-1]]
  }
  if {[string is double -strict $token] || $token in {true false null}} {
    return $token
  }
  error "clock report: $path cannot be read near '$token'"
}

# Block reports
# A hardened block's own report at this corner gives its insertion from its pins, and
# it is added to the arrival at each copy's pin.
set block_reports {}
if {[info exists ::env(CLOCK_BLOCK_JSONS)]} {
  foreach path $::env(CLOCK_BLOCK_JSONS) {
    set report [json_read $path]
    foreach key {corner mode design clocks} {
      if {![dict exists $report $key]} { error "clock report: $path has no $key" }
    }
    if {[dict get $report corner] ne $corner || [dict get $report mode] ne $mode} {
      error "clock report: $path is of [dict get $report mode] at [dict get $report corner], not $mode at $corner"
    }
    dict set block_reports [dict get $report design] $report
  }
}

# Clock pins
# Arrival counts from the clock's block pin, so the input driver's own delay is
# taken off. The pin's arrival is read at the first cell it reaches.
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} continue
  set port [get_name [lindex $sources 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set first {}
  set slews {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend first [lindex [arrivals $pin] 0]
      lappend slews [get_property $pin slew_max]
    }
  }
  if {[llength $first] == 0} continue
  dict set clocks $name port $port
  dict set clocks $name pin_ps [tcl::mathfunc::min {*}$first]
  dict set clocks $name pin_slew_ps [tcl::mathfunc::max {*}$slews]
}

# Generated clocks
# A generated clock counts from its master's pin. The master is the clock of the
# registers found by walking back from the generated clock's source pin through a few
# combinational cells (clk_cfg: the divider flop behind the clock mux). Those registers
# are clock sources, and they are kept out of their own clock's figures.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set clock_sources {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set name [get_name $clock]
  set start [[sta::sta_to_db_pin [lindex [get_property $clock sources] 0]] getInst]
  set found {}
  set visited {}
  set level [list $start]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach inst $level {
      if {[dict exists $visited $inst]} continue
      dict set visited $inst 1
      if {[dict exists $registers [plain_name [$inst getName]]]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne ""} { lappend next [$driver getInst] }
      }
    }
    set level $next
  }
  set masters {}
  foreach inst $found {
    set register [plain_name [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach master [pin_clocks [get_pins $register/[[$iterm getMTerm] getName]]] {
        if {[dict exists $clocks $master]} {
          lappend masters $master
          dict set clock_sources $register $name
        }
      }
    }
  }
  set masters [lsort -unique $masters]
  if {[llength $masters] != 1} {
    error "clock report: $name has [llength $masters] master clocks at its source registers ($masters)"
  }
  dict set clocks $name port [dict get $clocks $masters port]
  dict set clocks $name pin_ps [dict get $clocks $masters pin_ps]
  dict set clocks $name pin_slew_ps [dict get $clocks $masters pin_slew_ps]
  dict set clocks $name master $masters
}

# Copies of hardened blocks that have a report
set copy_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [dict exists $block_reports [$master getName]]} {
    lappend copy_insts $inst
  }
}

# Registers
# Each register's arrival is taken midway between early and late, as sign-off's mean
# arrival does, so that skew leaves out the derates. Insertion keeps them: its minimum
# is the earliest early arrival and its maximum the latest late one. A macro is a sink
# at its clock pin, and a copy of a hardened block adds that block's own figures.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set gates {}
dict for {name info} $clocks {
  set pin_ps [dict get $info pin_ps]
  set flops 0
  set gated 0
  set unclocked 0
  set early {}
  set late {}
  set middle {}
  set side_middle [dict create south {} north {}]
  set copies {}
  set macros {}
  set sources {}
  # A block's view need not show every clock pin as a register clock pin (scan_clk in
  # the partition's views, which are written in the functional mode), so each copy's
  # clock pins of its report are added by name.
  set pins [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins]
  set listed {}
  foreach pin $pins {
    dict set listed [get_full_name $pin] 1
  }
  foreach inst $copy_insts {
    dict for {inner inner_info} [dict get $block_reports [[$inst getMaster] getName] clocks] {
      set pin [get_pins -quiet [$inst getName]/[dict get $inner_info port]]
      if {$pin eq "" || [dict exists $listed [get_full_name $pin]]} continue
      if {$name in [pin_clocks $pin]} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    if {[$master isBlock] && $name ni [pin_clocks $pin]} continue
    lassign [arrivals $pin] min max
    if {$min eq "" || $max eq ""} {
      incr unclocked
      continue
    }
    set sink [plain_name [$inst getName]]
    set gate [gate_of $iterm]
    set min [expr {$min - $pin_ps}]
    set max [expr {$max - $pin_ps}]
    set mid [expr {($min + $max) / 2}]

    # Copies of hardened blocks
    if {[$master isBlock] && [dict exists $block_reports [$master getName]]} {
      set pin_name [[$iterm getMTerm] getName]
      set block_clock ""
      dict for {inner inner_info} [dict get $block_reports [$master getName] clocks] {
        if {[dict exists $inner_info port] && [dict get $inner_info port] eq $pin_name} {
          set block_clock $inner
        }
      }
      # In shift mode a block's clock muxes take scan_clk from its own pin, so the clock
      # that also reaches its functional clock pins stops there.
      if {$block_clock eq "" && $mode eq "shift"} continue
      if {$block_clock eq ""} {
        error "clock report: the [$master getName] report has no clock on pin $pin_name"
      }
      set inner_info [dict get $block_reports [$master getName] clocks $block_clock]
      foreach key {flops gated_flops pin_slew_ps insertion_min_ps insertion_max_ps skew_ps mean_ps middle_min_ps middle_max_ps} {
        if {![dict exists $inner_info $key]} {
          error "clock report: the [$master getName] report has no $key for $block_clock; run its clock report again"
        }
      }
      dict set copies $sink [list \
        design [json_string [$master getName]] pin [json_string $pin_name] block_clock [json_string $block_clock] \
        gate [json_string $gate] flops [dict get $inner_info flops] gated_flops [dict get $inner_info gated_flops] \
        pin_min_ps [json_number $min] pin_max_ps [json_number $max] \
        pin_slew_ps [json_number [get_property $pin slew_max]] \
        block_pin_slew_ps [json_number [dict get $inner_info pin_slew_ps]] \
        insertion_min_ps [json_number [expr {$min + [dict get $inner_info insertion_min_ps]}]] \
        insertion_max_ps [json_number [expr {$max + [dict get $inner_info insertion_max_ps]}]] \
        skew_ps [json_number [dict get $inner_info skew_ps]] \
        mean_ps [json_number [expr {$mid + [dict get $inner_info mean_ps]}]] \
        middle_min_ps [json_number [expr {$mid + [dict get $inner_info middle_min_ps]}]] \
        middle_max_ps [json_number [expr {$mid + [dict get $inner_info middle_max_ps]}]]]
      continue
    }

    # Other macros (SRAMs)
    if {[$master isBlock]} {
      dict set macros $sink [list pin [json_string [[$iterm getMTerm] getName]] gate [json_string $gate] \
        arrival_min_ps [json_number $min] arrival_max_ps [json_number $max]]
      continue
    }

    # Clock sources
    if {[dict exists $clock_sources $sink]} {
      dict set sources $sink [list generates [json_string [dict get $clock_sources $sink]] \
        arrival_min_ps [json_number $min] arrival_max_ps [json_number $max]]
      continue
    }

    incr flops
    lappend early $min
    lappend late $max
    lappend middle $mid
    set side [expr {[lindex [$inst getLocation] 1] < $die_middle ? "south" : "north"}]
    dict lappend side_middle $side $mid
    if {$gate ne ""} {
      incr gated
      dict lappend gates $gate $mid
    }
  }
  if {$flops == 0} continue
  dict set clocks $name flops $flops
  dict set clocks $name gated_flops $gated
  dict set clocks $name unclocked $unclocked
  dict set clocks $name insertion_min_ps [tcl::mathfunc::min {*}$early]
  dict set clocks $name insertion_max_ps [tcl::mathfunc::max {*}$late]
  dict set clocks $name skew_ps [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  dict set clocks $name mean_ps [expr {[tcl::mathop::+ {*}$middle] / $flops}]
  dict set clocks $name middle_min_ps [tcl::mathfunc::min {*}$middle]
  dict set clocks $name middle_max_ps [tcl::mathfunc::max {*}$middle]
  dict set clocks $name sources $sources
  dict set clocks $name macros $macros
  dict set clocks $name copies $copies
  dict set clocks $name side_middle $side_middle

  # Both levels
  # The level's own registers together with every copy's registers
  if {[dict size $copies]} {
    set total $flops
    set low [dict get $clocks $name insertion_min_ps]
    set high [dict get $clocks $name insertion_max_ps]
    set middle_low [dict get $clocks $name middle_min_ps]
    set middle_high [dict get $clocks $name middle_max_ps]
    dict for {copy fields} $copies {
      incr total [dict get $fields flops]
      set low [expr {min($low, [dict get $fields insertion_min_ps])}]
      set high [expr {max($high, [dict get $fields insertion_max_ps])}]
      set middle_low [expr {min($middle_low, [dict get $fields middle_min_ps])}]
      set middle_high [expr {max($middle_high, [dict get $fields middle_max_ps])}]
    }
    dict set clocks $name levels [list flops $total insertion_min_ps [json_number $low] \
      insertion_max_ps [json_number $high] skew_ps [json_number [expr {$middle_high - $middle_low}]]]
  }
}

# Clock gates
# Every gate of the layout is listed. The enable's setup and hold slack are those of
# the gate's own clock gating check, and only in the functional mode, since scan_en
# holds every gate open in shift mode.
set gate_rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [plain_name [$inst getName]]
  set clock_pin [get_pins $gate/CLK]
  set clock [lindex [pin_clocks $clock_pin] 0]
  if {![dict exists $clocks $clock]} {
    error "clock report: $gate has no clock with a pin ([pin_clocks $clock_pin])"
  }
  lassign [arrivals $clock_pin] min max
  set pin_ps [dict get $clocks $clock pin_ps]
  set members [list clock [json_string $clock] flops 0 \
    arrival_min_ps [json_number [expr {$min - $pin_ps}]] arrival_max_ps [json_number [expr {$max - $pin_ps}]]]
  if {$mode eq "func"} {
    set enable [get_pins $gate/ENA]
    lappend members enable_setup_slack_ps [json_number [get_property $enable slack_max]] \
      enable_hold_slack_ps [json_number [get_property $enable slack_min]]
  }
  if {[dict exists $gates $gate]} {
    set middle [dict get $gates $gate]
    dict set members flops [llength $middle]
    lappend members mean_ps [json_number [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]] \
      middle_min_ps [json_number [tcl::mathfunc::min {*}$middle]] \
      middle_max_ps [json_number [tcl::mathfunc::max {*}$middle]]
  }
  lappend gate_rows $gate [json_object $members]
}

set clock_rows {}
dict for {name info} $clocks {
  if {![dict exists $info flops]} continue
  set members [list port [json_string [dict get $info port]]]
  if {[dict exists $info master]} {
    lappend members master [json_string [dict get $info master]]
  }
  foreach key {flops gated_flops unclocked} {
    lappend members $key [dict get $info $key]
  }
  foreach key {pin_ps pin_slew_ps insertion_min_ps insertion_max_ps skew_ps mean_ps middle_min_ps middle_max_ps} {
    lappend members $key [json_number [dict get $info $key]]
  }
  foreach key {sources macros copies} {
    set rows {}
    dict for {sink fields} [dict get $info $key] {
      lappend rows $sink [json_object $fields]
    }
    lappend members $key [json_object $rows]
  }
  if {[dict exists $info levels]} {
    set sides {}
    dict for {side middle} [dict get $info side_middle] {
      if {[llength $middle]} {
        lappend sides $side [json_object [list flops [llength $middle] \
          mean_ps [json_number [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]]]
      }
    }
    lappend members sides [json_object $sides] levels [json_object [dict get $info levels]]
  }
  lappend clock_rows $name [json_object $members]
}

set channel [open $::env(CLOCK_JSON) w]
set spef [expr {$parasitics eq "extracted" ? [file tail $::env(CLOCK_SPEF)] : ""}]
puts $channel [json_object [list corner [json_string $corner] mode [json_string $mode] design [json_string $design] \
  layout [json_string [file tail $::env(CLOCK_DB)]] parasitics [json_string $parasitics] spef [json_string $spef] \
  constraints [json_string $::env(SDC_FILE)] \
  clocks [json_object $clock_rows] gates [json_object $gate_rows]]]
close $channel
puts "clock report: $::env(CLOCK_JSON) written"
