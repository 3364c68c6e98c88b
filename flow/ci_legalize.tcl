read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# legalize with the flow's padding, no repair
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/ci_legal.odb
