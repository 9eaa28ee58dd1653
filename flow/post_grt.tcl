# ============================================================================
# post_grt.tcl
# Second design-rule repair on the rerouted nets
# ============================================================================

# The repair after global routing times the nets that it buffers before they
# are routed. In r10, 91 nets came out of the incremental route over the
# 75 ps limit at SS (median 103 ps on the global routes, 109 ps extracted),
# so the design rules are repaired once more on the final global routes.
repair_design_helper

log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt

# Setup and hold are repaired again around the new buffers. On r10's tree
# the second design-rule repair took setup from +30.1 to +7.7 ps, inside the
# 31 ps that extraction took off r10.
log_cmd estimate_parasitics -global_routing
log_cmd global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_hold.rpt

log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 950 "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Trunk guides off the strap pairs, before the guides are written again
source [file join [file dirname [info script]] trunk_guides.tcl]

# The guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
