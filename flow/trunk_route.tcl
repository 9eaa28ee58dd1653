# ============================================================================
# trunk_route.tcl
# Clock trunks routed in a detailed-route pass of their own
# ============================================================================

# Hook before the detailed route (PRE_DETAIL_ROUTE_TCL). With every net
# routed in one pass, the router took short trunk runs below M6 where a via
# stack up to the trunk layers cost more than a few microns of M3 to M5, even
# under M6 and M7 guides (the guide step of flow/trunk_guides.tcl left 3 of
# 242 trunk nets failing the trunk report on a whole route). Routed alone, on
# their guides only, the trunks still took such runs (5 failing), and 22 of
# them were moved again by the signal nets' route although held as FIXED.
#
# Here the trunk nets are routed first and alone, with M2 to M5 closed by
# obstructions everywhere but in a window around each trunk pin, so that a
# trunk can leave the trunk layers only to reach a pin. The other nets'
# guides are put aside for that pass and put back after it. The trunk wires
# are then held for the stage's own detailed route as obstructions of their
# shapes (flow/wires.tcl), and flow/trunk_route_end.tcl gives them back.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set trunks [trunk_nets $block]
set trunk_names [dict create]
foreach net $trunks {
    dict set trunk_names [$net getName] 1
}

# Half the width of a pin window beyond the pin, so that a stub stays under
# the trunk report's 2.0 um
set window_margin [expr {round(0.8 * $dbu)}]

# ============================================================================
# The other nets' guides put aside
# ============================================================================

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

# ============================================================================
# M2 to M5 closed outside the trunk pin windows
# ============================================================================

# The die is cut into bands at every window edge in y; in each band the parts
# outside the windows are closed on each layer
set windows {}
foreach net $trunks {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $window_margin}] [expr {[$box yMin] - $window_margin}] \
                              [expr {[$box xMax] + $window_margin}] [expr {[$box yMax] + $window_margin}]]
    }
}
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set closed_boxes {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y0 [lindex $edges $index]
    set y1 [lindex $edges [expr {$index + 1}]]
    if {$y0 < [$die yMin] || $y1 > [$die yMax]} {
        continue
    }
    set open {}
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$wy0 <= $y0 && $wy1 >= $y1} {
            lappend open [list $wx0 $wx1]
        }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $open] {
        lassign $span wx0 wx1
        if {$wx0 > $x} {
            lappend closed_boxes [list $x $y0 $wx0 $y1]
        }
        set x [expr {max($x, $wx1)}]
    }
    if {$x < [$die xMax]} {
        lappend closed_boxes [list $x $y0 [$die xMax] $y1]
    }
}
set closures {}
foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach box $closed_boxes {
        lappend closures [odb::dbObstruction_create $block $layer {*}$box]
    }
}
utl::info FLW 980 "trunk pass: [llength $trunks] trunk nets, guides of [expr {[llength $put_aside] / 2}] other nets ($guide_count guides) put aside, M2 to M5 closed outside [llength $windows] pin windows ([llength $closures] obstructions)"

# ============================================================================
# Trunk pass
# ============================================================================

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/trunk_maze.log -verbose 1

foreach obstruction $closures {
    odb::dbObstruction_destroy $obstruction
}
set routed 0
foreach net $trunks {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed != [llength $trunks]} {
    utl::error FLW 981 "trunk pass routed $routed of [llength $trunks] trunk nets"
}

# ============================================================================
# Trunks held, guides put back
# ============================================================================

set held [hold_wires $trunks]
foreach {net guides} $put_aside {
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}
unset put_aside
utl::info FLW 982 "trunk pass: $held trunk wires held as [llength $::held_obstructions] obstructions, $guide_count guides put back"
