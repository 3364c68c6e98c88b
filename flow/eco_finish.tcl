# top mesh and supplies on the repaired and routed block, filled before
# its routing (flow/eco.tcl)
read_db $::env(RESULTS_DIR)/6_0_eco_zone.odb
check_placement
source [file dirname [info script]]/eco_grid.tcl
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(QE_ECO_FROM)/$sdc $::env(RESULTS_DIR)/$sdc
}
