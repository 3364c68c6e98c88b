# hold repair before global routing
# With global-route parasitics, hold repair on this block took over an hour
# and then went on inserting and removing buffers without gain (total hold
# slack stuck at -3.07 ns for 1,000 iterations in run r06). On placement
# parasitics, as after the tree, the same repair took 8 minutes for 2,886
# buffers and left no endpoint below the margin. It is therefore done here,
# before routing, and capped at 3% more instances; reaching the cap is an
# error (RSZ-0060) that leaves the buffers in place.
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
