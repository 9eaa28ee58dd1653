# ============================================================================
# scan_shift.sdc
# Scan shift mode constraints of mullein_dmc
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_safe -period 10000 [get_ports clk_safe]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_safe]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_safe}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/grade.tcl

# ============================================================================
# Mode
# ============================================================================

# The tester holds scan shift and test mode on for the whole pattern load
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set safe_outside [at_mean_arrival clk_safe]

# ============================================================================
# clk_core: scan chains 0 to 6 and functional ports
# ============================================================================

set core_inputs [get_ports {req_valid req_kind req_addr req_id req_len req_qos req_wptr
                            dp_rd_done dp_wr_done scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {req_ready tag_* dfi_* dp_wr_valid dp_wr_ptr dp_rd_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# clk_safe: scan chain 7 and faults
# ============================================================================

set safe_outputs [get_ports {fault_* scan_out[7]}]
set_input_delay  {*}$safe_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$safe_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$safe_outside -max 4000 $safe_outputs
set_output_delay {*}$safe_outside -min 0    $safe_outputs

# ============================================================================
# Crossings and resets
# ============================================================================

# Fault flags reach clk_safe as sticky levels through two-stage synchronizers,
# so only their wire and logic delay is bounded, to one core cycle
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_safe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_safe]

# Acknowledgements return to clk_core through two-stage synchronizers, so
# they get the same bound
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_safe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_safe] -to [get_clocks clk_core]

# Test mode bypasses the reset synchronizers, so the tester drives both
# resets like any other input of its domain, with the 4.0 ns port budget
set_input_delay {*}$core_outside -max 4000 [get_ports rst_core_n]
set_input_delay {*}$safe_outside -max 4000 [get_ports rst_safe_n]
set_input_delay {*}$core_outside -min 0    [get_ports rst_core_n]
set_input_delay {*}$safe_outside -min 0    [get_ports rst_safe_n]

# The first two stages of each synchronizer are on no chain, test mode
# bypasses them, and in shift the stage after them takes its scan input, so
# the release of their asynchronous set is never sampled in this mode and
# has no removal requirement. The resets keep their hold check everywhere
# else. r11 read -37.3 ps of removal at u_reset_core's stages at SS.
set_false_path -hold -from [get_ports {rst_core_n rst_safe_n}] \
    -to [get_pins {u_reset_core.first_stage*/SETN u_reset_core.second_stage*/SETN
                   u_reset_safe.first_stage*/SETN u_reset_safe.second_stage*/SETN}]
