# ============================================================================
# compare.sdc
# Port timing of the block against its Liberty model
# ============================================================================

# Budgets of zero against the clock edge at the port, with no derate,
# uncertainty or driving cell, so that each slack reads as the model's arc

# ============================================================================
# Clocks and mode
# ============================================================================

create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_safe -period 5000 [get_ports clk_safe]
set_propagated_clock [all_clocks]

# Operation holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 4 [all_outputs]

# ============================================================================
# clk_core ports
# ============================================================================

set core_inputs [get_ports {req_valid req_kind req_addr req_id req_len req_qos req_wptr dp_rd_done dp_wr_done
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {req_ready tag_* dfi_* dp_wr_valid dp_wr_ptr dp_rd_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  0 -clock clk_core $core_inputs
set_output_delay 0 -clock clk_core $core_outputs

# ============================================================================
# clk_safe ports
# ============================================================================

set_input_delay  0 -clock clk_safe [get_ports {scan_in[7]}]
set_output_delay 0 -clock clk_safe [get_ports {fault_* scan_out[7]}]

# ============================================================================
# Crossings and resets
# ============================================================================

# The same bounds as the func mode, under which the model was written
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_safe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_safe]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_safe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_safe] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_safe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_safe_n}]
