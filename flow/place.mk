export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan chains after global placement, setup repair before legalization
export POST_GLOBAL_PLACE_TCL = $(QE_ROOT)/flow/stitch.tcl
export POST_RESIZE_TCL = $(QE_ROOT)/flow/place_repair.tcl
