# hold repair before global routing
# With global-route parasitics the repair is slow: in run r06 it had taken
# 2,500 of 7,630 endpoints in over an hour. On placement parasitics, as after the tree, it took all 10,391
# endpoints below the margin in 17 minutes in run r07. It is therefore done
# here, before routing, and capped at 3% more instances; reaching the cap
# is an error (RSZ-0060) that leaves the buffers in place.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1

# timing repair at global route, setup only
# The stock step repairs setup and hold together; hold was repaired above.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
}
