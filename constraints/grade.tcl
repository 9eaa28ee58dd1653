# ============================================================================
# grade.tcl
# Automotive grade derates and transition limits
# ============================================================================

# ============================================================================
# Derates
# ============================================================================

# Late cell delays carry the 5% aging derate on top of the 5% OCV
set_timing_derate -late  -cell_delay 1.10
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -net_delay  0.95

# The SRAM has a typical view only, so its arcs take 10% in place of the 5%
# OCV, and the aging on top of that when late
set_timing_derate -late  -cell_delay 1.15 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Transition limits
# ============================================================================

set_max_transition 75 [current_design]
set_max_transition 45 -clock_path [all_clocks]
