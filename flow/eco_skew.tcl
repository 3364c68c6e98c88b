# clock arrival at every register, from the own skew check at the slow corner
set ::env(CLOCK_LIBS) [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set ::env(CLOCK_DB) $::env(QE_ECO_FROM)/6_final.odb
set ::env(CLOCK_SPEF) $::env(QE_ECO_FROM)/6_final.spef
set ::env(CLOCK_SDC) $::env(QE_SDC)
set ::env(CLOCK_RC) $::env(PLATFORM_DIR)/setRC.tcl
set ::env(CLOCK_RESULT) $::env(QE_ECO_SURVEY)
source $::env(QE_ROOT)/scripts/clock_skew.tcl
