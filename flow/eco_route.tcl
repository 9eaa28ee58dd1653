# ============================================================================
# eco_route.tcl
# Detailed route of the post-route repair
# ============================================================================

# Run by make final after flow/eco.tcl, once for each attempt. The database
# of eco.tcl keeps every wire that the repair did not touch, with the trunk
# wires held (FIXED), so the router routes the nets whose wires were
# destroyed and repairs what they break, and keeps the rest. It stops with
# DRT-1231 where a pin of a net that it rips up has no access point; the make
# rule then lists that pin in 6_eco_unreached.txt and starts another attempt,
# in which the pin's net is routed again from its guide as well.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc

source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] straps.tcl]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ============================================================================
# Pins that the router could not reach
# ============================================================================

set unreached [destroy_unreached $block $results/6_eco_unreached.txt]

# ============================================================================
# Route
# ============================================================================

set held {}
foreach net [trunk_nets $block] {
    if {[wire_type $net] eq "FIXED"} {
        lappend held $net
    }
}
utl::info FLW 977 "[llength $held] trunk wires held, $unreached nets with unreached pins to route again"

log_cmd detailed_route -output_drc $reports/6_eco_drc.rpt -output_maze $results/6_eco_maze.log \
    -drc_report_iter_step 5 -verbose 1

# The held wires are routed wires again
foreach net $held {
    set_wire_type $net ROUTED
}

# ============================================================================
# Fill and write
# ============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    utl::error FLW 942 "the ECO left unrouted nets"
}

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
