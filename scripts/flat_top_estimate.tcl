# Top's wire parasitics estimated from its placement, as a SPEF for flat timing during development

# The libraries set the session's units, which the estimate's SPEF is written in.
foreach lib [concat $::env(FLAT_LIB_FILES) $::env(FLAT_MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
