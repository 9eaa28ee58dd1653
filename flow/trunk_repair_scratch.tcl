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
# them into the routed database; the session also writes the scratch design
# for the second route's groups (below).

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

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]
set ::plan_windows [dict create]
foreach entry $plan {
    dict set ::plan_windows [lindex $entry 0] [lindex $entry 2]
}
set obstructions [close_outside_windows $block $tech [dict keys $::plan_windows] "first route"]

set clock_layers ""
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
    set clock_layers [list -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) {*}$clock_layers
pin_access

# The router's violations, from its report. The listed nets that a
# violation names keep their wires from the whole-design route, and are
# listed in kept.txt; the trunk report lists them. A violation that names no
# listed net cannot be put on one, so then no new wire of that route is
# taken at all.
lassign [scratch_route $work drc.rpt [dict keys $repaired]] violations unnamed kept
set result [dict create]
if {$unnamed > 0} {
    utl::warn FLW 995 "trunk repair: $unnamed of $violations violations in the scratch route name no trunk net to route ($work/drc.rpt); no trunk wire is replaced"
    foreach entry $plan {
        dict set kept [lindex $entry 0] 1
    }
} elseif {$violations > 0} {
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
    dict set result [$net getName] [list $left [wire_names $net] [wire_signature $net]]
}
lassign [write_trunk_results $work $plan $result] routed kept_count
utl::info FLW 983 "trunk repair: $routed trunk nets routed again, $kept_count keep their routed wires"

# Second route. In r27 the first route left 46 of 141 nets with shapes
# below M6 outside their windows; of the shapes outside that the final
# database kept, 214 lay only in another trunk net's window (all planned
# nets' windows are open to every net in the first route) and 50 partly in
# the net's own. Those nets are routed again in groups whose windows do not
# meet those of another net of the group, with M2 to M5 open only in the
# group's windows, so that no net can use another's window, each group in
# a session of its own (flow/trunk_repair_group.tcl): a second detailed
# route in one session still holds the first route's wires. The other
# planned nets are held as special wiring with their first-route wires; a
# net that a violation named has no wire here and keeps its routed wire, as
# above. This session writes the state for the groups' sessions.
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
set again {}
foreach entry $plan {
    set name [lindex $entry 0]
    set net [$block findNet $name]
    if {[dict exists $result $name] && [lindex [dict get $result $name] 0] > 0} {
        lappend again $name
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
    } elseif {[dict exists $result $name]} {
        hold_special $net
    } else {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net setSpecial
    }
}
set groups [window_groups $again $::plan_windows]
write_setting $work/groups.tcl "Nets routed again in groups whose windows do not meet (flow/trunk_repair_scratch.tcl)" groups $groups
write_names $work/groups.count [llength $groups]
utl::info FLW 980 "trunk repair: [llength $again] nets with shapes below M6 outside their windows routed again in [llength $groups] groups whose windows do not meet"
if {[llength $groups] > 0} {
    write_def $work/scratch_groups.def
}
