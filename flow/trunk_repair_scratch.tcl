# ============================================================================
# trunk_repair_scratch.tcl
# Trunk nets routed again over M6 and M7 in a scratch design
# ============================================================================

# With the guide step, the whole-design route leaves a few trunk nets with a
# run below M6: the router takes a lower layer where it costs the same wire
# as M6 or M7 without the via stacks. Routed again in the routed design, such
# a net moves its neighbours, and the route did not converge (run record r15,
# attempt 6); held as FIXED wires, the neighbours' wires were moved all the
# same (attempt 4). Here the routed design is read from DEF into a scratch
# session, every other net becomes special wiring of the same shapes, which
# neither router touches, M2 to M5 are closed over the whole die outside
# windows round the listed nets' pins, and only those nets are routed.
# Their new wires go to a file from which flow/trunk_repair_splice.tcl puts
# them into the routed database; nothing else of this session is kept.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
source $work/plan.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
}
read_def $work/scratch.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set repaired [dict create]
foreach entry $plan {
    dict set repaired [lindex $entry 0] 1
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $repaired [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    incr shapes [hold_special $net]
    incr held
}
utl::info FLW 993 "trunk repair: $held nets held as special wiring ($shapes shapes), [dict size $repaired] trunk nets to route"

# M2 to M5 closed over the whole die outside the pin windows of the nets to
# route. The die is cut into bands at the windows' lower and upper edges;
# in each band the open stretches are the union of the windows that span
# it, the rest is closed, and a band whose stretches equal the band below's
# extends that band's rectangles
set die [$block getDieArea]
set windows {}
foreach entry $plan {
    foreach window [lindex $entry 2] {
        lassign $window x0 y0 x1 y1
        lappend windows [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                              [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
    }
}
set ys [list [$die yMin] [$die yMax]]
foreach window $windows {
    lappend ys [lindex $window 1] [lindex $window 3]
}
set ys [lsort -integer -unique $ys]
set windows [lsort -integer -index 0 $windows]
set closures {}
set previous ""
set previous_y0 ""
for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    set y1 [lindex $ys [expr {$row + 1}]]
    # Closed stretches of this band, from the windows that span it, in x order
    set closed {}
    set x [$die xMin]
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$wy0 > $y0 || $wy1 < $y1} {
            continue
        }
        if {$wx0 > $x} {
            lappend closed [list $x $wx0]
        }
        set x [expr {max($x, $wx1)}]
    }
    if {$x < [$die xMax]} {
        lappend closed [list $x [$die xMax]]
    }
    if {$closed ne $previous} {
        foreach stretch $previous {
            lappend closures [list [lindex $stretch 0] $previous_y0 [lindex $stretch 1] $y0]
        }
        set previous $closed
        set previous_y0 $y0
    }
}
foreach stretch $previous {
    lappend closures [list [lindex $stretch 0] $previous_y0 [lindex $stretch 1] [$die yMax]]
}
foreach box $closures {
    foreach layer_name {M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box
    }
}
utl::info FLW 994 "trunk repair: M2 to M5 closed outside [llength $windows] pin windows, [llength $closures] rectangles a layer"

set clock_layers ""
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
    set clock_layers [list -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) {*}$clock_layers
pin_access
global_route -verbose
source [file join [file dirname [info script]] trunk_guides.tcl]
# The 3 nets of r16 routed clean in 12 iterations; the 112 nets by pin
# window (r16's routed database) came down to 14 to 44 violations by
# iteration 7 and stayed there up to iteration 22, so the route stops at 20
# and the nets that the violations name are left out of the next round
detailed_route -output_drc $work/drc.rpt -output_maze $work/maze.log -verbose 1 -droute_end_iter 20

# The router's violations, from its report. The listed nets named in a
# violation are written to kept.txt and no wire is kept: the plan is made
# again without them, so that they keep their wires from the whole-design
# route and are held as special wiring in the next scratch route, and the
# trunk report lists them. A violation that names no listed net stops the
# repair.
set violations 0
set kept [dict create]
set named 1
if {[file exists $work/drc.rpt]} {
    set report [open $work/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            if {!$named} {
                break
            }
            incr violations
            set named 0
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                if {[dict exists $repaired $name]} {
                    dict set kept $name 1
                    set named 1
                }
            }
        }
    }
    close $report
}
if {!$named} {
    utl::error FLW 995 "trunk repair: a violation in the scratch route names no trunk net to route ($work/drc.rpt)"
}
# The script runs at the top level, where it cannot return early, so the
# wires are written only when the route is clean
if {$violations > 0} {
    set out [open $work/kept.txt w]
    puts $out [join [dict keys $kept] \n]
    close $out
    utl::warn FLW 989 "trunk repair: $violations violations in the scratch route ($work/drc.rpt); [dict size $kept] trunk nets keep their routed wires and the others are routed once more: [join [dict keys $kept] {, }]"
} else {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]
    set out [open $work/routes.tcl w]
    puts $out "# New trunk wires: {net operations signature} (flow/trunk_repair_scratch.tcl)"
    set routes {}
    foreach entry $plan {
        set net [$block findNet [lindex $entry 0]]
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 996 "trunk repair: [$net getName] has no wire after the scratch route"
        }
        set left [llength [trunk_outside_shapes $net $margin]]
        utl::info FLW 997 "trunk repair: [$net getName] routed again, $left shapes below M6 outside its pin windows"
        lappend routes [list [$net getName] [wire_names $net] [wire_signature $net]]
    }
    puts $out [list set routes $routes]
    close $out
}
