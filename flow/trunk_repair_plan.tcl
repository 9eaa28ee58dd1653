# ============================================================================
# trunk_repair_plan.tcl
# Trunk nets with runs below M6, and the scratch design that routes them again
# ============================================================================

# First session of the trunk repair (flow/trunk_repair_scratch.tcl has the
# reasons). It lists each trunk net with a run below M6 longer than the trunk
# report's 2.0 um, with windows round the net's pins (cell pins and ports),
# and writes the routed design as DEF for the scratch session.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
file mkdir $work
read_db $::env(TRUNK_REPAIR_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit        [expr {round($::env(TRUNK_REPAIR_LIMIT) * $dbu)}]
set pin_margin   [expr {round(0.6 * $dbu)}]

set plan {}
foreach net [trunk_nets $block] {
    set runs [trunk_low_runs $net $limit]
    if {[llength $runs] == 0} {
        continue
    }
    set windows {}
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach box $pins {
        lappend windows [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                              [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
    foreach run $runs {
        utl::info FLW 991 [format "trunk repair: %s, %s run of %.2f um at (%.2f %.2f)" \
            [$net getName] [lindex $run 0] \
            [expr {max([lindex $run 3] - [lindex $run 1], [lindex $run 4] - [lindex $run 2]) / double($dbu)}] \
            [expr {[lindex $run 1] / double($dbu)}] [expr {[lindex $run 2] / double($dbu)}]]
    }
    lappend plan [list [$net getName] $runs $windows]
}

set out [open $work/plan.tcl w]
puts $out "# Trunk nets to route again: {net runs windows} (flow/trunk_repair_plan.tcl)"
puts $out [list set plan $plan]
close $out
utl::info FLW 992 "trunk repair: [llength $plan] trunk nets with a run below M6 over $::env(TRUNK_REPAIR_LIMIT) um"
if {[llength $plan] > 0} {
    write_def $work/scratch.def
}
