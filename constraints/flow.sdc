# ============================================================================
# flow.sdc
# Implementation constraints with scan enable free
# ============================================================================

source constraints/func.sdc

# The flow times scan_en both ways so that shift paths get hold repair; each
# sign-off mode holds it by its own case analysis
unset_case_analysis [get_ports scan_en]

# test_mode is left free as well, so that design-rule repair reaches the
# test-mode gating and the reset bypass. Both sign-off modes hold it
# constant, so no path starts there.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# The reset bypass reaches the synchronously reset flip-flops and the clock
# gates only in test mode, where scan_shift leaves it 6 ns of its 10 ns
# cycle after the port budget. The bound of func.sdc still holds the
# assertion paths into the synchronizers.
set reset_ports [get_ports {rst_core_n rst_safe_n}]
set_max_delay 6000 -ignore_clock_latency -from $reset_ports
set_max_delay 1250 -ignore_clock_latency -from $reset_ports \
    -to [get_cells {u_reset_core.first_stage* u_reset_core.second_stage*
                    u_reset_safe.first_stage* u_reset_safe.second_stage*}]
