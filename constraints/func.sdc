# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off
# The flow's own runs set QE_SCAN_EN_FREE and leave scan_en timed instead,
# so that the shift paths get hold repair in the same pass as the functional ones.
if {![info exists ::env(QE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# register file margin
# The register files have a typical view only (0.7 V, 25 C), used at every
# corner. The kit's own DFFHQNx1_ASAP7_75t_L (LVT) is 1.45 times slower at SS
# and 0.72 times as fast at FF as at TT, clock-to-Q and constraints alike
# (mean over its tables), so the register files' delays and checks are
# scaled by that spread, with 5% of variation on the delays and at least
# 10% on every arc. A run with one corner loaded (sign-off) takes that
# corner's figures; a run with several (the flow) takes the worst of each.
set register_files [get_lib_cells */fakeregfile_*]
set corner_role all
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set late_delay [expr {$corner_role in {slow all} ? 1.45 * 1.05 : 1.10}]
set early_delay [expr {$corner_role in {fast all} ? 0.72 * 0.95 : 0.90}]
set check_scale [expr {$corner_role in {slow all} ? 1.45 : 1.10}]
set_timing_derate -late $late_delay -cell_delay $register_files
set_timing_derate -early $early_delay -cell_delay $register_files
set_timing_derate -late $check_scale -cell_check $register_files
set_timing_derate -early $check_scale -cell_check $register_files

set_max_transition 150 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# axi4 read port
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$core -max 420 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 420 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# response bus
set_input_delay {*}$core -max 380 [get_ports {bus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$core -max 380 [get_ports {bus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {bus_out[*]}]

# results
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports at 30% of their clock's period
# Chain 0 holds the clk_reg flops, so its two ports are timed against clk_reg.
set core_scan_inputs [get_ports {scan_en scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_scan_outputs [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 283 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 283 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 1200 [get_ports {scan_in[0]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register -max 1200 [get_ports {scan_out[0]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[0]}]

# scan_en also reaches the clk_reg flops and gates
set_input_delay {*}$register -max 1200 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# In the flow's own runs scan_en is live for hold repair only. Its setup to
# 20,000 scan-enable pins within 283 ps cannot be met, is not a functional path
# (sign-off holds scan_en at 0 in func) and is timed in shift at 3 ns, so the
# repair must not spend buffers on it.
if {[info exists ::env(QE_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# register port crossing
# The handshake passes a request level and an acknowledge level through
# two-flop synchronizers, and the request fields are stable for the whole
# transfer. The paths between the domains are bounded to one core period
# so that the fields settle before the synchronized level is seen.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# asynchronous resets
# rst_n and rst_reg_n are asserted at any time and released through the
# reset synchronizers. rst_n also forces axi_arvalid, axi_rready, res_valid
# and reg_ack low, and rst_reg_n forces reg_ack low. Their paths are bounded
# to one core period and have no hold relation.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
