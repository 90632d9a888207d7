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
