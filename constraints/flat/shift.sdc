# Flat timing of eq_top with its eq_channel copies, scan shift mode (ps, fF)

source [file join [file dirname [info script]] copies.tcl]

# Top level
# The top's port budgets count from the mean clock arrival at its own registers, as in its
# own timing, where each copy is a macro. The copies' clock entries are cut while the top's
# constraints are read, so that their registers do not move that mean.
set clock_entries [copy_clock_entries]
set_disable_timing $clock_entries
source [file join [file dirname [info script]] ../eq_top/shift.sdc]
unset_disable_timing $clock_entries

# The copies take scan_clk from the top through their pins, and their shift constraints
# hold no exception, only their port budgets, which the top's paths replace here.

# Each copy's clock muxes select its own scan_clk pin here. Like the copy's own shift
# constraints, which hold its clk_rx and clk_tx ports at 0, its clock pins are held at 0,
# because each mux also takes the functional clock in a consensus term that it cannot
# change, which would time the top's clk_tx and clk_rxN trees as a second clock there.
foreach copy [copy_names] {
  set_case_analysis 0 [get_pins "$copy/clk_rx $copy/clk_tx"]
}

# While scan_en is high every scan flop takes SI, by its cell's next-state function, so
# the functional pins between the levels carry nothing that is captured. Their hold is
# cut here, where the top's registers and each copy's would otherwise be compared on
# paths that neither level times in this mode. The scan pins keep every check.
foreach copy [copy_names] {
  set functional [get_pins -filter "direction == input" "$copy/adc_* $copy/txw_* $copy/reg_*"]
  set_false_path -hold -through $functional
  set replies [get_pins -filter "direction == output" "$copy/soft_* $copy/reg_*"]
  set_false_path -hold -through $replies
}
