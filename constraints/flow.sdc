# ============================================================================
# flow.sdc
# Implementation constraints with scan enable and test mode free
# ============================================================================

source constraints/func.sdc

# The flow times scan_en and test_mode both ways so that shift paths get hold
# repair; each sign-off mode holds them by its own case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
