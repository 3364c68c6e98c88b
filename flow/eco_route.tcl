# detailed routing of the nets that the repair touched
# Every other routed net away from the touched cells is held as special
# wiring by flow/eco_hold.py, so the router draws only the regular nets.
# QE_ECO_ROUND names the round: empty for the repair's nets, _clean for
# the round on the nets that the first left with violations, _zone for the
# round on the violations that the router's check then finds. The round reads
# 6_0_eco${round}_held.odb and writes 6_0_eco${round}_routed_held.odb.
set round $::env(QE_ECO_ROUND)
read_db $::env(RESULTS_DIR)/6_0_eco${round}_held.odb
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco${round}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
# The block is filled ahead of the routing, so the diodes get their room
# from the fill and the rows are filled again after them.
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  utl::error FLW 127 "antenna violations remain after $rounds repair rounds"
}
write_db $::env(RESULTS_DIR)/6_0_eco${round}_routed_held.odb
