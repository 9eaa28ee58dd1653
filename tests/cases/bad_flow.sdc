# ============================================================================
# bad_flow.sdc
# Constraints with an unmatched name and untimed endpoints
# ============================================================================

create_clock -name clk_core -period 1250 [get_ports clk_core]

# Names a port that the design lacks, to be reported as matching nothing
set_false_path -to [get_ports fault_unknown]
