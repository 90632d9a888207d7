# Scan flops swapped in after the floorplan, so that placement and its timing see them

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin keeps the plain flop's nets. Until the chains are stitched, SI reads the
# flop's own QN, which needs no new net.
set swapped 0
foreach candidate [scan_candidates $block] {
  lassign $candidate inst twin_name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach pin {D CLK QN} {
    [$twin findITerm $pin] connect [dict get $nets $pin]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan twins"

save_stage 2_2_scan
