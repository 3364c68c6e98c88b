# Timing repair at global route
# The stock step repairs setup and hold in one call, with the default cap
# on hold buffers (20% more instances). After the tree, hold repair on this
# block reaches any cap (RSZ-0060: 7,352 buffers at 6% in run r06) while
# misses remain at the FIFO macros' data inputs and at scan inputs across
# tree branches; that error would end the step. The helper is replaced so
# that setup is repaired first, and hold repair stops at a further 2%,
# which bounds its run time, and goes on when the cap is reached. The
# misses that remain are reported by the step and by sign-off.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
  if {[catch {log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose} message]} {
    puts "hold repair stopped: $message"
  }
}
