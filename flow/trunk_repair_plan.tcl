# ============================================================================
# trunk_repair_plan.tcl
# Trunk nets with wire below M6 outside their pin windows, and the scratch
# design that routes them again
# ============================================================================

# First session of the trunk repair (flow/trunk_repair_scratch.tcl has the
# reasons). It lists each trunk net with wire or vias below M6 outside the
# windows round its pins (cell pins and ports), the trunk report's
# criterion, with those windows, and writes the routed design as DEF for the
# scratch session. TRUNK_WINDOW is the windows' margin round each pin's box
# (um), the same figure that the trunk report reads.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
file mkdir $work
read_db $::env(TRUNK_REPAIR_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]

set plan {}
foreach net [trunk_nets $block] {
    set runs [trunk_outside_shapes $net $margin]
    if {[llength $runs] == 0} {
        continue
    }
    foreach run $runs {
        utl::info FLW 991 [format "trunk repair: %s, %s outside its pin windows at (%.2f %.2f), %.2f um" \
            [$net getName] [lindex $run 0] [expr {[lindex $run 1] / double($dbu)}] \
            [expr {[lindex $run 2] / double($dbu)}] \
            [expr {max([lindex $run 3] - [lindex $run 1], [lindex $run 4] - [lindex $run 2]) / double($dbu)}]]
    }
    lappend plan [list [$net getName] $runs [pin_windows $net $margin]]
}

set out [open $work/plan.tcl w]
puts $out "# Trunk nets to route again: {net runs windows} (flow/trunk_repair_plan.tcl)"
puts $out [list set plan $plan]
close $out
utl::info FLW 992 "trunk repair: [llength $plan] trunk nets with wire below M6 outside their $::env(TRUNK_WINDOW) um pin windows to route"
if {[llength $plan] > 0} {
    write_def $work/scratch.def
}
