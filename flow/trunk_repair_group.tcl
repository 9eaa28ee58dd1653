# ============================================================================
# trunk_repair_group.tcl
# One group of the trunk repair's second route, in a session of its own
# ============================================================================

# Reads the scratch design that the session before wrote
# (scratch_groups.def: every net special, the planned nets held with the
# wires chosen so far), routes the nets of group TRUNK_REPAIR_GROUP with
# M2 to M5 open only in their windows, and keeps a net's new wire where it
# has fewer shapes below M6 outside its windows than the wire it had and no
# violation names it. A violation that names none of the group's nets
# leaves the whole group as it was. Each net of the group is then held as
# special wiring with the wire that it keeps, for the groups after it, and
# result.tcl, routes.tcl and kept.txt are written again
# (flow/trunk_repair_scratch.tcl has the reasons).

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
set number $::env(TRUNK_REPAIR_GROUP)
source $work/plan.tcl
source $work/groups.tcl
source $work/result.tcl
set group [lindex $groups [expr {$number - 1}]]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
}
read_def $work/scratch_groups.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set margin [expr {round($::env(TRUNK_WINDOW) * [$block getDbUnitsPerMicron])}]
set ::plan_windows [dict create]
foreach entry $plan {
    dict set ::plan_windows [lindex $entry 0] [lindex $entry 2]
}

foreach name $group {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 969 "trunk repair: group $number names $name, which the scratch design does not hold"
    }
    if {[$net getSWires] ne ""} {
        utl::error FLW 968 "trunk repair: $name of group $number already has wiring in the scratch design"
    }
    $net clearSpecial
}
set obstructions [close_outside_windows $block $tech $group "group $number"]
set clock_layers ""
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
    set clock_layers [list -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) {*}$clock_layers
pin_access
lassign [scratch_route $work drc_group_$number.rpt $group] violations unnamed named

set taken 0
foreach name $group {
    set net [$block findNet $name]
    set before [lindex [dict get $result $name] 0]
    set take 0
    set left ""
    if {$unnamed == 0 && ![dict exists $named $name] && [$net getWire] ne "NULL"} {
        set left [llength [trunk_outside_shapes $net $margin]]
        set take [expr {$left < $before}]
    }
    if {$take} {
        dict set result $name [list $left [wire_names $net] [wire_signature $net]]
        incr taken
    } else {
        wire_from_names $block $net [lindex [dict get $result $name] 1]
    }
    utl::info FLW 986 [format "trunk repair: %s in group %d: %s, %s shapes below M6 outside its pin windows (first route: %d)" \
        $name $number [expr {$take ? "new wire taken" : "first-route wire kept"}] \
        [expr {$left eq "" ? "no clean new wire" : $left}] $before]
    hold_special $net
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
lassign [write_trunk_results $work $plan $result] routed kept_count
set outside 0
dict for {name entry} $result {
    if {[lindex $entry 0] > 0} {
        incr outside
    }
}
utl::info FLW 970 "trunk repair: group $number of [llength $groups], [llength $group] nets, $violations violations ($unnamed naming none of them), $taken new wires taken; $outside routed nets with shapes below M6 outside their windows, $kept_count keep their routed wires"
if {$number < [llength $groups]} {
    write_def $work/scratch_groups.def
}
