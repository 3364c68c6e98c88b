foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(QE_ECO_FROM)/6_final.odb
set ::clock_tree_built 1
source $::env(QE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(QE_ECO_FROM)/6_final.spef

# register clock pins with a slow edge at the typical corner
set result [open $::env(QE_ECO_SURVEY) w]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(QE_ECO_CLOCK_SLEW)} {
    puts $result [format "SLEW %s %.1f" [get_full_name $pin] $slew]
  }
}
puts $result END
close $result
