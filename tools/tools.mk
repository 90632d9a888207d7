# Synthesis, layout, simulation and equivalence tools (see tools/README.rst)

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_splash -threads $(NUM_CORES)
EQUIV = $(PYTHON) tools/equiv.py

TOOL_COMMANDS := gatesyn laypnr eqcheck
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Timer settings sourced by every flat timing session after linking
FLAT_TIMER_SETUP := tools/flat_timing_setup.tcl
