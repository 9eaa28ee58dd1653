# ============================================================================
# func.sdc
# Functional mode constraints of mullein_dmc
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_safe -period 5000 [get_ports clk_safe]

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

# Operation holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set safe_outside [at_mean_arrival clk_safe]

# ============================================================================
# clk_core: request and configuration
# ============================================================================

set request_inputs [get_ports {req_valid req_kind req_addr req_id req_len req_qos req_wptr}]
set_input_delay  {*}$core_outside -max 500 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 625 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0   [get_ports req_ready]

# ============================================================================
# clk_core: tags
# ============================================================================

set tag_outputs [get_ports tag_*]
set_output_delay {*}$core_outside -max 560 $tag_outputs
set_output_delay {*}$core_outside -min 0   $tag_outputs

# ============================================================================
# clk_core: DFI command
# ============================================================================

set dfi_outputs [get_ports dfi_*]
set_output_delay {*}$core_outside -max 625 $dfi_outputs
set_output_delay {*}$core_outside -min 0   $dfi_outputs

# ============================================================================
# clk_core: data-path handshake
# ============================================================================

set handshake_inputs  [get_ports {dp_rd_done dp_wr_done}]
set handshake_outputs [get_ports {dp_wr_valid dp_wr_ptr dp_rd_valid}]
set_input_delay  {*}$core_outside -max 500 $handshake_inputs
set_input_delay  {*}$core_outside -min 0   $handshake_inputs
set_output_delay {*}$core_outside -max 625 $handshake_outputs
set_output_delay {*}$core_outside -min 0   $handshake_outputs

# ============================================================================
# clk_core: test controls and scan chains 0 to 6
# ============================================================================

# scan_en and test_mode are held above; the budget serves the flow's SDC,
# which frees them
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 625 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ============================================================================
# clk_safe: scan chain 7
# ============================================================================

set_input_delay  {*}$safe_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay  {*}$safe_outside -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$safe_outside -max 625 [get_ports {scan_out[7]}]
set_output_delay {*}$safe_outside -min 0   [get_ports {scan_out[7]}]

# ============================================================================
# clk_safe: faults
# ============================================================================

set fault_outputs [get_ports fault_*]
set_output_delay {*}$safe_outside -max 2000 $fault_outputs
set_output_delay {*}$safe_outside -min 0    $fault_outputs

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

# Resets are asserted asynchronously and released through their own
# synchronizers, so the assertion path is bounded instead of timed to a clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_safe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_safe_n}]
