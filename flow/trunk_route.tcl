# ============================================================================
# trunk_route.tcl
# Clock trunks routed in a detailed-route pass of their own
# ============================================================================

# Hook before the detailed route (PRE_DETAIL_ROUTE_TCL). With every net
# routed in one pass, the router took short trunk runs below M6 where a via
# stack up to the trunk layers cost more than a few microns of M3 to M5, and
# ripped trunks up again to clear the signal nets' violations (r14: 15 of 242
# trunk nets with wire below M6 beyond pin stubs). Here the trunk nets are
# routed first, alone, on their corrected guides (flow/trunk_guides.tcl),
# while the other nets' guides are put aside; the trunk wires are then held
# (FIXED, flow/wires.tcl) and the guides put back, so that the stage's own
# detailed route routes every other net around the trunks without moving
# them. flow/trunk_route_end.tcl frees the trunk wires afterwards.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set trunk_names [dict create]
foreach net [trunk_nets $block] {
    dict set trunk_names [$net getName] 1
}

# The other nets' guides, put aside
set put_aside {}
set guide_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        odb::dbGuide_destroy $guide
    }
    if {[llength $guides] > 0} {
        lappend put_aside $net $guides
        incr guide_count [llength $guides]
    }
}
utl::info FLW 980 "trunk pass: [dict size $trunk_names] trunk nets, guides of [expr {[llength $put_aside] / 2}] other nets ($guide_count guides) put aside"

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/trunk_maze.log -verbose 1

# Each held wire's shapes, which flow/trunk_route_end.tcl compares after the
# stage's detailed route
set held 0
set ::trunk_route_signatures [dict create]
foreach name [dict keys $trunk_names] {
    set net [$block findNet $name]
    incr held [set_wire_type $net FIXED]
    dict set ::trunk_route_signatures $name [wire_signature $net]
}
if {$held != [dict size $trunk_names]} {
    utl::error FLW 981 "trunk pass routed $held of [dict size $trunk_names] trunk nets"
}

foreach {net guides} $put_aside {
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}
unset put_aside
utl::info FLW 982 "trunk pass: $held trunk wires held, $guide_count guides put back"
