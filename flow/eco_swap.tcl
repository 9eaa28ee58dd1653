# ============================================================================
# eco_swap.tcl
# Threshold swaps on the final wires of the post-route repair
# ============================================================================

# Run by make final after flow/eco.tcl. Setup and slew are timed on the
# extracted final wires, and any miss is met by threshold swaps, which keep every wire
# (flow/vt_swap.tcl). The swaps are only listed here, and
# flow/apply_swaps.tcl makes them on the database as routed: a database
# written after extract_parasitics has lost the router's patches, and r12's
# GDS check found 10 M2 shapes of its database missing from the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set swap_list $::env(REPORTS_DIR)/6_eco_final_swaps.txt
file delete -force $swap_list

source [file join [file dirname [info script]] vt_swap.tcl]
routed_parasitics $::env(OBJECTS_DIR)/6_eco_swap_input.spef

proc report_swap {title} {
    puts "\n$title"
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
    puts "slew violations [sta::max_slew_violation_count] (at most $::env(ECO_SLEW_LIMIT) ps after the first report)"
}

report_swap "Before the threshold swaps"
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
if {[sta::endpoint_violation_count max] + [sta::max_slew_violation_count] == 0} {
    utl::info FLW 947 "no setup or slew miss on the final wires, the routed database stands"
    exit
}

set swaps [routed_vt_swap $swap_list]
report_swap "After the threshold swaps ($swaps cells, listed for flow/apply_swaps.tcl)"

# Misses that the swaps leave (a slew pin whose driver has no stronger
# threshold left: 15 pins over the target in run r18, 8 of them over the
# sign-off limit) ask for one more round of the repair on these wires, in
# which they get new or resized cells; make final reads the marker
set left [expr {[sta::endpoint_violation_count max] + [sta::max_slew_violation_count]}]
if {$left > 0} {
    set marker [open $::env(RESULTS_DIR)/6_eco_again.todo w]
    puts $marker "[sta::endpoint_violation_count max] setup and [sta::max_slew_violation_count] slew misses after the swaps"
    close $marker
    utl::warn FLW 948 "[sta::endpoint_violation_count max] setup and [sta::max_slew_violation_count] slew misses left after the swaps: one more repair round"
}
