# ============================================================================
# eco.tcl
# Post-route repair of slew, setup and hold
# ============================================================================

# Run by make final between the fill and the final report, after
# flow/eco_extract.tcl has extracted the routed database in a session of its
# own. With nothing to repair 6_1_fill.odb and 6_1_fill.sdc stay as they
# are. Setup and slew misses are first tried with threshold swaps, which keep
# every wire (flow/vt_swap.tcl). When they would meet every check, nothing is
# written here, and flow/eco_swap.tcl makes them. Otherwise what they leave
# is repaired with new or resized cells. The wires of the nets that the
# repair changed are destroyed, the trunk wires are held (flow/wires.tcl),
# and flow/eco_route.tcl routes what is missing, keeping every other wire;
# flow/eco_swap.tcl then swaps again on the new wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ============================================================================
# Helpers
# ============================================================================

proc report_eco {title} {
    puts "\n$title"
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
    puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

# Each instance with its master, place and nets, so that edits can be found
proc instance_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# ============================================================================
# Parasitics
# ============================================================================

source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] straps.tcl]
file delete -force $results/6_eco_route.todo $results/6_eco_grt.odb
read_routed_parasitics $::env(OBJECTS_DIR)/6_eco_input.spef

report_eco "Before the ECO"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/6_eco_before_slew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/6_eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/6_eco_before_hold.rpt

# ============================================================================
# Threshold swaps
# ============================================================================

proc eco_violations {} {
    expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] \
              + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

set swaps 0
if {[sta::endpoint_violation_count max] + [sta::max_slew_violation_count] > 0} {
    set swaps [routed_vt_swap $reports/6_eco_swaps.txt]
    report_eco "After threshold swaps ($swaps cells)"
}

# ============================================================================
# Repair
# ============================================================================

if {[eco_violations] == 0} {
    if {$swaps > 0} {
        utl::info FLW 946 "threshold swaps meet every check, no rerouting; flow/eco_swap.tcl makes them"
    } else {
        utl::info FLW 943 "nothing to repair, the routed database stands"
    }
    exit
}

# Nets that the repair changes are estimated from placement, and the others
# keep their extracted parasitics. With no source set, changed nets were
# timed without wires (EST-0027), and estimate_parasitics would replace the
# extracted parasitics of every net; from global routes it stopped
# repair_design on a routed net (RSZ-0074).
est::set_parasitics_src placement

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_signature $inst]
}

source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# A 10% margin here buffered 496 nets on the setup paths of r07 and cost
# 93 ps of setup, so only real violations are repaired, with 5%
log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
report_eco "After repair_design"

# Sizing and threshold swaps only, so that the repair stays local and the
# reroute small. The whole reroute after this repair moved the worst setup
# slack by 10.9 ps in r11, hence a margin of 10; flow/eco_swap.tcl meets what
# drift is left on the new wires.
log_cmd repair_timing -setup -setup_margin 10 -repair_tns 100 \
    -sequence "sizeup,swap,vt_swap" -skip_last_gasp -verbose
report_eco "After setup repair"

log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_eco "After hold repair"

# Hold buffers on long nets left two pins over the limit in r11
log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
report_eco "After the last design-rule repair"

# ============================================================================
# Legalization
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_signature $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $name
    }
}
utl::info FLW 940 "[llength $changed] new or changed instances, [llength $locked] held in place"

# A violation that no repair could touch, such as a port's slew, leaves the
# routed database as it is
if {[llength $changed] == 0} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 945 "the repair changed nothing, the routed database stands"
    exit
}

log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Rerouting
# ============================================================================

# Every net on a new, resized or moved instance, and every net that a
# removed instance was on, loses its wires and is routed again. Of an
# instance that only had a pin rewired (same cell, place and orientation),
# only that pin's nets before and after are: in r18 a hold buffer on a clock
# gate's enable took the wires of the gate's clock input and output, two
# trunk nets, with it
set touched [dict create]
foreach name $changed {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "" : [instance_signature $inst]}]
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    if {$now ne "" && $was ne "" && [lrange $now 0 2] eq [lrange $was 0 2]} {
        set now_pins [lindex $now 3]
        set was_pins [lindex $was 3]
        foreach {pin net} $now_pins {
            if {![dict exists $was_pins $pin] || [dict get $was_pins $pin] ne $net} {
                dict set touched $net 1
            }
        }
        foreach {pin net} $was_pins {
            if {![dict exists $now_pins $pin] || [dict get $now_pins $pin] ne $net} {
                dict set touched $net 1
            }
        }
        continue
    }
    foreach {pin net} [lindex $now 3] {
        dict set touched $net 1
    }
    foreach {pin net} [lindex $was 3] {
        dict set touched $net 1
    }
}
dict for {before_name unused} $before {
    if {[$block findInst $before_name] eq "NULL"} {
        foreach {pin net} [lindex [dict get $before $before_name] 3] {
            dict set touched $net 1
        }
    }
}

set destroyed 0
dict for {net_name unused} $touched {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 941 "[dict size $touched] nets touched, wires of $destroyed destroyed"

log_cmd global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# ECO_ROUTE = whole destroys every other signal wire too, as the flow did up
# to release 1.0, for a reroute of the whole block from its guides
set rerouted 0
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "whole"} {
    set trunk_names [dict create]
    foreach net [trunk_nets $block] {
        dict set trunk_names [$net getName] 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_names [$net getName]]} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    utl::info FLW 944 "wires of $rerouted more nets destroyed for a whole detailed route"
}

# The trunk wires that the repair did not touch are held, so that the router
# neither rips them up nor rewrites them
set held 0
foreach net [trunk_nets $block] {
    incr held [set_wire_type $net FIXED]
}
utl::info FLW 974 "$held trunk wires held for the detailed route"

orfs_write_db $results/6_eco_grt.odb
orfs_write_sdc $results/6_eco_grt.sdc
set out [open $results/6_eco_route.todo w]
puts $out "[dict size $touched] nets touched, $destroyed wires destroyed, $rerouted more destroyed, $held trunk wires held"
close $out
