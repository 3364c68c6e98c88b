export PRE_FLOORPLAN_TCL = $(QE_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(QE_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(QE_ROOT)/flow/pins.tcl

# The floorplan's setup pass cannot buffer the unplaced scan_en net and
# only spins on it, so synthesis buffers are removed there instead.
export REMOVE_ABC_BUFFERS = 1

# keep-out around the register files
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(QE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(QE_ROOT)/flow/pdn_finish.tcl
