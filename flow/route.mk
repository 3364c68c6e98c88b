# clock tree
# Timing is repaired in the tree step's own hook, against the constraints
# sourced again once the tree exists.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(QE_ROOT)/flow/cts_finish.tcl
export QE_SDC = $(QE_ROOT)/constraints/func.sdc

# routing
# Repair after global routing works on the worst tenth of the failing
# endpoints, as after the tree.
export TNS_END_PERCENT = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(QE_ROOT)/flow/grt_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The router stops after nine passes, numbered 0 to 8 (an end iteration
# of N runs passes 0 to N), and writes its database whatever is left.
# r13 reached 0 violations at pass 8; r22 held 38 to 42 from pass 6 to
# pass 8 at 13 to 17 minutes a pass, r23 held 36 at passes 7 and 8, and
# r23's pass 9 (stubborn tiles) had done a fifth of the block after 10
# minutes. What is left is repaired on the saved database. A run may set
# another limit on the command line.
export DETAILED_ROUTE_END_ITERATION = 8
export PRE_DETAIL_ROUTE_TCL = $(QE_ROOT)/flow/route_prepare.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(QE_ROOT)/flow/final_prepare.tcl
