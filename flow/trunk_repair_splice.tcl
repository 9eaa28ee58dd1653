# ============================================================================
# trunk_repair_splice.tcl
# The scratch session's trunk wires put into the routed database
# ============================================================================

# The new wires replace the whole-design route's; the old ones are written
# to old_wires.tcl, for the record, and the spliced nets to spliced.txt and
# changed.txt, for the router's rule check that follows
# (flow/trunk_repair_check.tcl).

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
source $work/routes.tcl
read_db $::env(TRUNK_REPAIR_ODB)
set block [ord::get_db_block]

set old_wires [dict create]
foreach route $routes {
    lassign $route name named signature
    set net [$block findNet $name]
    dict set old_wires $name [wire_names $net]
    wire_from_names $block $net $named
    if {[wire_signature $net] ne $signature} {
        utl::error FLW 998 "trunk repair: wire of $name differs from the scratch route's after the splice"
    }
}
write_setting $work/old_wires.tcl "Wires of the spliced trunk nets from the whole-design route (flow/trunk_repair_splice.tcl)" \
    old_wires $old_wires
write_names $work/spliced.txt [dict keys $old_wires]
write_names $work/changed.txt [dict keys $old_wires]
utl::info FLW 999 "trunk repair: [dict size $old_wires] trunk wires spliced"
write_db $::env(TRUNK_REPAIR_OUT)
