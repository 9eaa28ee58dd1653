# ============================================================================
# trunk_route_end.tcl
# Trunk wires freed after the detailed route
# ============================================================================

# Hook after the detailed route (POST_DETAIL_ROUTE_TCL): the trunk wires that
# flow/trunk_route.tcl held through the stage's detailed route become routed
# wires again, shapes unchanged, so that later stages treat them as any other
# (the router itself writes them back as routed wires), and each is compared
# with its shapes after the trunk pass.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] wires.tcl]

set freed 0
set changed 0
foreach net [trunk_nets [ord::get_db_block]] {
    if {[wire_type $net] eq "FIXED"} {
        incr freed [set_wire_type $net ROUTED]
    }
    set name [$net getName]
    if {[info exists ::trunk_route_signatures] && [dict exists $::trunk_route_signatures $name] \
            && [dict get $::trunk_route_signatures $name] ne [wire_signature $net]} {
        incr changed
        utl::warn FLW 984 "$name: trunk wire changed by the detailed route although held"
    }
}
utl::info FLW 983 "$freed trunk wires freed after the detailed route, $changed changed since the trunk pass"
