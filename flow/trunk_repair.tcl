# ============================================================================
# trunk_repair.tcl
# Trunk runs below M6 routed again over the trunk layers
# ============================================================================

# Hook after the detailed route (POST_DETAIL_ROUTE_TCL). With the guide step
# of flow/trunk_guides.tcl, the whole-design route left 3 of 242 trunk nets
# with a run below M6 longer than the trunk report's 2.0 um: an M3 hop of
# 2.27 um between two load buffers of active_clock a few rows apart, and M5
# runs of 2.01 and 3.93 um, each under M6 and M7 guides. The router takes
# such a run where it costs the same wire as the trunk layers without the
# via stacks. Here each such net loses its wire, M2 to M5 are closed by
# obstructions over each offending run outside a window round the net's pins,
# and the router routes the net again, moving only what lies in its way. The
# obstructions are then taken off. Up to three rounds run.

source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The trunk report's limit, and the margin round a pin within which a run
# stays open for the pin's stub
set stub_limit    [expr {round(2.0 * $dbu)}]
set pin_margin    [expr {round(0.6 * $dbu)}]
set strip_margin  [expr {round(0.2 * $dbu)}]

# Runs below M6 longer than the limit on each trunk net, as {layer box}
proc trunk_low_runs {net limit} {
    set runs {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $runs
    }
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [$shape getTechLayer] eq "NULL"} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] >= 6} {
                continue
            }
            if {max([$shape getDX], [$shape getDY]) > $limit} {
                lappend runs [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $runs
}

# The part of a run's box outside the pin windows along its length, widened
# across, as a list of boxes
proc run_strips {run windows margin} {
    lassign $run layer x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    if {$vertical} {
        set low $y0; set high $y1
    } else {
        set low $x0; set high $x1
    }
    set cuts {}
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$vertical && $wx1 >= $x0 && $wx0 <= $x1} {
            lappend cuts [list $wy0 $wy1]
        } elseif {!$vertical && $wy1 >= $y0 && $wy0 <= $y1} {
            lappend cuts [list $wx0 $wx1]
        }
    }
    set strips {}
    set at $low
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 > $at} {
            lappend strips [list $at [expr {min($c0, $high)}]]
        }
        set at [expr {max($at, $c1)}]
    }
    if {$at < $high} {
        lappend strips [list $at $high]
    }
    set boxes {}
    foreach strip $strips {
        lassign $strip s0 s1
        if {$s1 <= $s0} {
            continue
        }
        if {$vertical} {
            lappend boxes [list [expr {$x0 - $margin}] $s0 [expr {$x1 + $margin}] $s1]
        } else {
            lappend boxes [list $s0 [expr {$y0 - $margin}] $s1 [expr {$y1 + $margin}]]
        }
    }
    return $boxes
}

for {set round 1} {$round <= 3} {incr round} {
    set failing {}
    foreach net [trunk_nets $block] {
        set runs [trunk_low_runs $net $stub_limit]
        if {[llength $runs] > 0} {
            lappend failing $net $runs
        }
    }
    if {[llength $failing] == 0} {
        utl::info FLW 990 "trunk repair round $round: no trunk run below M6 over 2.0 um"
        break
    }
    set closures {}
    foreach {net runs} $failing {
        set windows {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend windows [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                                  [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
        }
        foreach run $runs {
            utl::info FLW 991 [format "trunk repair round %d: %s, %s run of %.2f um at (%.2f %.2f)" $round \
                [$net getName] [lindex $run 0] \
                [expr {max([lindex $run 3] - [lindex $run 1], [lindex $run 4] - [lindex $run 2]) / double($dbu)}] \
                [expr {[lindex $run 1] / double($dbu)}] [expr {[lindex $run 2] / double($dbu)}]]
            foreach box [run_strips $run $windows $strip_margin] {
                foreach layer_name {M2 M3 M4 M5} {
                    lappend closures [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
                }
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 992 "trunk repair round $round: [expr {[llength $failing] / 2}] trunk nets routed again, [llength $closures] obstructions"
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_repair_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/trunk_repair_maze.log -verbose 1
    foreach obstruction $closures {
        odb::dbObstruction_destroy $obstruction
    }
}
