# ============================================================================
# trunk_repair_splice.tcl
# The scratch session's trunk wires put into the routed database
# ============================================================================

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
source $work/routes.tcl
read_db $::env(TRUNK_REPAIR_ODB)
set block [ord::get_db_block]

foreach route $routes {
    lassign $route name named signature
    set net [$block findNet $name]
    wire_from_names $block $net $named
    if {[wire_signature $net] ne $signature} {
        utl::error FLW 998 "trunk repair: wire of $name differs from the scratch route's after the splice"
    }
}

set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]
set failing 0
foreach net [trunk_nets $block] {
    if {[llength [trunk_outside_shapes $net $margin]] > 0} {
        incr failing
    }
}
utl::info FLW 999 "trunk repair: [llength $routes] trunk wires spliced, $failing trunk nets left with wire below M6 outside their $::env(TRUNK_WINDOW) um pin windows"
write_db $::env(TRUNK_REPAIR_OUT)
