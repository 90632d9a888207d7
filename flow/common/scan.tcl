# Scan flop swap: every plain rising-edge flop becomes its SDFH twin

# Reset synchronizer flops and synchronizer first stages stay plain.
proc scan_exempt {name} {
  regexp {\.(first_stage|first_stage_n|second_stage_n|reset_q)\$} $name
}

# DFFHQNxN_ASAP7_75t_V has the twin SDFHxN_ASAP7_75t_V, with the same QN polarity.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne "" && ![scan_exempt [$inst getName]]} {
      lappend found [list $inst $twin]
    }
  }
  return $found
}
