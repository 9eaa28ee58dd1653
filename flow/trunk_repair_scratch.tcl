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
# windows round the listed nets' pins, windows that meet are parted, and
# only those nets are routed.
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
# route. With the windows open as they are, a net's wire below M6 can run
# from one window into another that meets it: in r18, of the 121 shapes
# that the scratch route left outside their net's windows, 52 joined two
# windows of their own net and 69 lay in another planned net's window. So
# each two windows that meet are parted first: across the gap between their
# pins' boxes, along the axis on which the boxes lie further apart, each
# window is cut back to its own side of the gap's middle, 0.01 um short of
# it, so that every open stretch belongs to one window. Pins less than
# 0.3 um apart lie nearly in each other's window and are not parted.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]
set half_strip [expr {round(0.01 * $dbu)}]
set least_gap  [expr {round(0.3 * $dbu)}]
set pins {}
set windows {}
foreach entry $plan {
    set net [$block findNet [lindex $entry 0]]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != [llength [lindex $entry 2]]} {
        utl::error FLW 982 "trunk repair: [$net getName] has [llength $boxes] pins in the scratch design and [llength [lindex $entry 2]] windows in the plan"
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        lappend pins $box
        lappend windows [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                              [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
    }
}
set parted 0
set count [llength $windows]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $windows $i] wx0 wy0 wx1 wy1
        lassign [lindex $windows $j] vx0 vy0 vx1 vy1
        if {$wx0 >= $vx1 || $vx0 >= $wx1 || $wy0 >= $vy1 || $vy0 >= $wy1} {
            continue
        }
        lassign [lindex $pins $j] bx0 by0 bx1 by1
        set gx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($gx, $gy) < $least_gap} {
            continue
        }
        if {$gx >= $gy} {
            if {$ax1 <= $bx0} {
                set middle [expr {($ax1 + $bx0) / 2}]
                set wx1 [expr {min($wx1, $middle - $half_strip)}]
                set vx0 [expr {max($vx0, $middle + $half_strip)}]
            } else {
                set middle [expr {($bx1 + $ax0) / 2}]
                set vx1 [expr {min($vx1, $middle - $half_strip)}]
                set wx0 [expr {max($wx0, $middle + $half_strip)}]
            }
        } else {
            if {$ay1 <= $by0} {
                set middle [expr {($ay1 + $by0) / 2}]
                set wy1 [expr {min($wy1, $middle - $half_strip)}]
                set vy0 [expr {max($vy0, $middle + $half_strip)}]
            } else {
                set middle [expr {($by1 + $ay0) / 2}]
                set vy1 [expr {min($vy1, $middle - $half_strip)}]
                set wy0 [expr {max($wy0, $middle + $half_strip)}]
            }
        }
        lset windows $i [list $wx0 $wy0 $wx1 $wy1]
        lset windows $j [list $vx0 $vy0 $vx1 $vy1]
        incr parted
    }
}
utl::info FLW 990 "trunk repair: $parted pairs of pin windows that meet parted"

# The die is cut into bands at the windows' lower and upper edges;
# in each band the open stretches are the union of the windows that span
# it, the rest is closed, and a band whose stretches equal the band below's
# extends that band's rectangles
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
detailed_route -output_drc $work/drc.rpt -output_maze $work/maze.log -verbose 1 -droute_end_iter 20

# The router's violations, from its report. The listed nets that a
# violation names are left out of routes.tcl, so that they keep their wires
# from the whole-design route, and are listed in kept.txt; the trunk report
# lists them. A violation that names no listed net cannot be put on one, so
# then no new wire is written at all.
set violations 0
set unnamed 0
set kept [dict create]
if {[file exists $work/drc.rpt]} {
    set report [open $work/drc.rpt]
    set named 1
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            if {!$named} {
                incr unnamed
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
    if {$violations > 0 && !$named} {
        incr unnamed
    }
    close $report
}
set routes {}
if {$unnamed > 0} {
    utl::warn FLW 995 "trunk repair: $unnamed of $violations violations in the scratch route name no trunk net to route ($work/drc.rpt); no trunk wire is replaced"
    foreach entry $plan {
        dict set kept [lindex $entry 0] 1
    }
} else {
    if {$violations > 0} {
        utl::warn FLW 989 "trunk repair: $violations violations in the scratch route ($work/drc.rpt); [dict size $kept] trunk nets keep their routed wires: [join [dict keys $kept] {, }]"
    }
    foreach entry $plan {
        set net [$block findNet [lindex $entry 0]]
        if {[dict exists $kept [$net getName]]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 996 "trunk repair: [$net getName] has no wire after the scratch route"
        }
        set left [llength [trunk_outside_shapes $net $margin]]
        utl::info FLW 997 "trunk repair: [$net getName] routed again, $left shapes below M6 outside its pin windows"
        lappend routes [list [$net getName] [wire_names $net] [wire_signature $net]]
    }
}
write_setting $work/routes.tcl "New trunk wires: {net operations signature} (flow/trunk_repair_scratch.tcl)" routes $routes
write_names $work/kept.txt [dict keys $kept]
utl::info FLW 983 "trunk repair: [llength $routes] trunk nets routed again, [dict size $kept] keep their routed wires"
