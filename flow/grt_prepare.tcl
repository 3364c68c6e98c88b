# hold repair before global routing
# With global-route parasitics the repair is slow: in run r06 it had taken
# 2,500 of 7,630 endpoints in over an hour. On placement parasitics, as
# after the tree, it took all 10,391 endpoints below a 20 ps margin in 17
# minutes in run r07, but with its buffers global routing kept about 440
# tracks of overflow through 20 extra iterations, at the west end of the
# bank row where the bus pins turn into the band. The
# margin here is therefore 10 ps, above the 8 ps of hold uncertainty in the
# constraints. The repair is capped at 3% more instances; reaching the cap
# is an error (RSZ-0060) that leaves the buffers in place.
# As in the tree step, the kit's HB delay cells are freed for this repair
# only.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {![llength $hold_delay_cells]} {
  utl::error FLW 131 "no HB delay cells in the loaded libraries"
}
unset_dont_use $hold_delay_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1

# layer adjustments
# With the platform's flat 0.25, global routing in r07 used M2 at 49% and
# M3 at 46% but M4 to M7 at 26% down to 6%, and the detailed router's first
# pass ended with 46,915 violations, 29,000 of them on M2 (end-of-line
# keep-out, shorts, spacing), at about an hour a pass. Less room on M2 and
# M3 and more on M4 to M7 moves wires up. With the M6 and M7 straps at
# twice r07's density, run r08 kept 18 tracks of overflow (10 on M4, 6 on
# M6, 2 on M2) in one column at the west end of the bank row after 30
# extra iterations, with M4 to M7 at 32% of their resources or less, and
# the router advised an adjustment of 11% or less there (GRT-0704). M4 to
# M7 therefore keep 10%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10

# overflow left to detailed routing
# Should overflow remain after the extra iterations, the step goes on and
# the detailed router resolves it, rather than the run stopping here. The
# congestion report then lists what was left.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"

# timing repair at global route, setup only
# The stock step repairs setup and hold together; hold was repaired above.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
}
