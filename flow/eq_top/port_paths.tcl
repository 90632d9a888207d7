# Port-register paths of eq_top at one corner: soft outputs, ADC inputs and cfg_phase

# One corner a session, because a session with several corners mixes their clock
# latencies. CORNER is slow or fast.
set corner $::env(CORNER)
set stage_in $::env(STAGE_IN)
set out $::env(BUILD_DIR)/reports/[file rootname [file tail $stage_in]]_ports_$corner.txt

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $stage_in
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $out w]
puts $report "Port-register paths, corner $corner, [file tail $stage_in]"
close $report

proc port_report {title args} {
  upvar out out
  set report [open $out a]
  puts $report "\n==== $title"
  close $report
  report_checks {*}$args -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $out
}

# Soft outputs, from the port register and from the south partition behind it
port_report "setup to soft0_x_i\[0\]" -path_delay max -to [get_ports {soft0_x_i[0]}]
port_report "hold to soft0_x_i\[0\]" -path_delay min -to [get_ports {soft0_x_i[0]}]
port_report "setup from u_chan0/soft_x_i\[0\]" -path_delay max -through [get_pins {u_chan0/soft_x_i[0]}]
port_report "hold from u_chan0/soft_x_i\[0\]" -path_delay min -through [get_pins {u_chan0/soft_x_i[0]}]

# ADC inputs, to the port register and on to the north partition
port_report "setup from adc2_x_i\[0\]" -path_delay max -from [get_ports {adc2_x_i[0]}]
port_report "hold from adc2_x_i\[0\]" -path_delay min -from [get_ports {adc2_x_i[0]}]
port_report "setup to u_chan2/adc_x_i\[0\]" -path_delay max -to [get_pins {u_chan2/adc_x_i[0]}]
port_report "hold to u_chan2/adc_x_i\[0\]" -path_delay min -to [get_pins {u_chan2/adc_x_i[0]}]

# cfg_phase
if {$corner eq "slow"} {
  port_report "setup to cfg_phase" -path_delay max -to [get_ports cfg_phase]
}

puts "ports: $out written"
