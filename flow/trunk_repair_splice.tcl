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
set limit [expr {round($::env(TRUNK_REPAIR_LIMIT) * $dbu)}]
set failing 0
foreach net [trunk_nets $block] {
    if {[llength [trunk_low_runs $net $limit]] > 0} {
        incr failing
    }
}
utl::info FLW 999 "trunk repair: [llength $routes] trunk wires spliced, $failing trunk nets left with a run below M6 over $::env(TRUNK_REPAIR_LIMIT) um"
write_db $::env(TRUNK_REPAIR_OUT)
