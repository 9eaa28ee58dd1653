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
# route, in rectangles of the grid that the windows' edges make
set die [$block getDieArea]
set windows {}
foreach entry $plan {
    lappend windows {*}[lindex $entry 2]
}
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend xs [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]
    lappend ys [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set closures {}
for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    set y1 [lindex $ys [expr {$row + 1}]]
    set start ""
    for {set column 0} {$column < [llength $xs]} {incr column} {
        set open 1
        if {$column < [llength $xs] - 1} {
            set x0 [lindex $xs $column]
            set x1 [lindex $xs [expr {$column + 1}]]
            set open 0
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
                    set open 1
                    break
                }
            }
        }
        if {!$open && $start eq ""} {
            set start [lindex $xs $column]
        } elseif {$open && $start ne ""} {
            lappend closures [list $start $y0 [lindex $xs $column] $y1]
            set start ""
        }
    }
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
detailed_route -output_drc $work/drc.rpt -output_maze $work/maze.log -verbose 1

# The router's violations, from its report, stop the repair
set violations 0
if {[file exists $work/drc.rpt]} {
    set report [open $work/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
if {$violations > 0} {
    utl::error FLW 995 "trunk repair: $violations violations in the scratch route ($work/drc.rpt)"
}

set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::env(TRUNK_REPAIR_LIMIT) * $dbu)}]
set out [open $work/routes.tcl w]
puts $out "# New trunk wires: {net operations signature} (flow/trunk_repair_scratch.tcl)"
set routes {}
foreach entry $plan {
    set net [$block findNet [lindex $entry 0]]
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 996 "trunk repair: [$net getName] has no wire after the scratch route"
    }
    set left [llength [trunk_low_runs $net $limit]]
    utl::info FLW 997 "trunk repair: [$net getName] routed again, $left runs below M6 over the limit"
    lappend routes [list [$net getName] [wire_names $net] [wire_signature $net]]
}
puts $out [list set routes $routes]
close $out
