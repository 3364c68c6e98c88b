source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# mapping libraries
# ABC and dfflibmap see only the first Vt, so that SLVT comes in later
# through timing repair alone and stays under its share of instances.
set primary_libs {}
foreach lib $::env(LIB_FILES) {
  set other 0
  foreach vt $::env(OTHER_VT) {
    if {[string match "*_${vt}_*" [file tail $lib]]} { set other 1 }
  }
  if {!$other} { lappend primary_libs -liberty $lib }
}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# units keep their boundary
# Every instance of the top except the cell wrappers stays a module of its
# own, so that cells can be counted and placed by unit.
set units {}
foreach module [tee -q -s result.string select -list-mod $::env(DESIGN_NAME)/c:* %M] {
  if {[rtlil::has_attr -mod $module blackbox]} continue
  if {[regexp {^\\?qe_(clock_gate|reset_sync|sync|sram)\$} $module]} continue
  lappend units $module
}
foreach module $units {
  setattr -mod -set keep_hierarchy 1 $module
}

# register arrays as word registers
# Arrays are mapped here, before synth can widen their ports or move
# registers through their read logic, so that every word keeps the name
# of its RTL register.
memory -nowiden -nordff

# generic synthesis
# No state machine is recoded, for the same reason.
synth -top $::env(DESIGN_NAME) -flatten -booth -nofsm -nordff -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -booth -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt

# Flops take the name of their own register before the purge, which would
# otherwise name them after an output port or an unused duplicate.
yosys rename -wire t:*DFF*
opt -purge

# clock gates from register enables
# Enables of fewer than four flops keep their multiplexer. SE is tied low
# here and moved to scan_en when the scan flops go in. The top-k list is
# left out: its entries' load condition holds res_ready and the score
# compare, which come too late for a gate enable, and each entry already
# has a gate of its own that opens from flops.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4 \
  * *qe_topk* %d

# registers keep their names
splitnets
yosys rename -wire t:*DFF*

# sequential mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$primary_libs {*}$dont_use
opt
setundef -zero

# combinational mapping
set abc_constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $abc_constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $abc_constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $abc_constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$primary_libs {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
