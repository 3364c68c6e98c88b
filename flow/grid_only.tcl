read_db $::env(QE_ECO_FROM)/6_final.odb
source [file dirname [info script]]/eco_grid.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(QE_ECO_FROM)/$sdc $::env(RESULTS_DIR)/$sdc
}
