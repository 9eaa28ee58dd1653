# ============================================================================
# trunk_repair_mend.tcl
# Nets that the router's check marks beside the trunk repair's wires routed
# again
# ============================================================================

# Each pass of the router's check (flow/trunk_repair_check.tcl) lists the
# markers that name a net that the trunk repair changed (marks_N.txt, N =
# TRUNK_REPAIR_CHECK). Giving a marked trunk net its old wire back met the
# wires that the scratch route had laid where that old wire ran: on r18's
# routed database the first pass named 30 spliced nets, the second 23 more,
# and later passes found shorts on M6 and M7 between old and new trunk
# wires and new markers beside rerouted neighbours. So no old wire comes
# back. In each marker the nets that are not trunk nets lose their wires;
# a marker between trunk nets only takes the wires of those that are not
# spliced, or of all but one where all are spliced, and a marker that names
# one trunk net alone (a spacing rule between two shapes of its own wire)
# takes that net's wire. Every other trunk wire
# is held (FIXED), and the detailed router routes the nets without wires
# from their guides, as the post-route repair does (flow/eco_route.tcl), in
# up to four attempts of the make rule where the router stops with
# DRT-1231. A trunk net routed so is a trunk net of the whole-design kind:
# it may take M2 to M5 again, and the trunk report judges it as any other.
# The nets routed again join changed.txt, for the next pass of the check,
# and, where the router ends with no violation on them, rerouted.txt
# (flow/trunk_repair_check.tcl).

source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work  $::env(TRUNK_REPAIR_WORK)
set check $::env(TRUNK_REPAIR_CHECK)
read_db $::env(TRUNK_REPAIR_OUT)
set block [ord::get_db_block]

set spliced [dict create]
foreach name [read_names $work/spliced.txt] {
    dict set spliced $name 1
}
set changed [dict create]
foreach name [read_names $work/changed.txt] {
    dict set changed $name 1
}
set trunk_names [dict create]
foreach net [trunk_nets $block] {
    dict set trunk_names [$net getName] 1
}

set reroute [dict create]
foreach line [read_names $work/marks_$check.txt] {
    set marker [lindex $line 0]
    set others {}
    set trunks {}
    foreach name $marker {
        if {[dict exists $trunk_names $name]} {
            lappend trunks $name
        } else {
            lappend others $name
        }
    }
    if {[llength $others] > 0} {
        foreach name $others {
            dict set reroute $name 1
        }
        continue
    }
    set trunks [lsort -unique $trunks]
    set plain {}
    foreach name $trunks {
        if {![dict exists $spliced $name]} {
            lappend plain $name
        }
    }
    if {[llength $plain] == 0 && [llength $trunks] > 1} {
        set plain [lrange $trunks 1 end]
    } elseif {[llength $plain] == 0} {
        set plain $trunks
    }
    foreach name $plain {
        dict set reroute $name 1
    }
}

set destroyed 0
set trunks_rerouted 0
dict for {name unused} $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 988 "trunk repair: $name of the router's check is not a routed net of the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    if {[dict exists $trunk_names $name]} {
        incr trunks_rerouted
        dict unset spliced $name
    }
    dict set changed $name 1
}
# A pin that an earlier attempt stopped on (DRT-1231) has its net routed
# again too, as in the post-route repair; on r18's routed database the
# first attempt stopped on the D pin that the post-route repair of r18 had
# stopped on
incr destroyed [destroy_unreached $block $work/mend_unreached.txt]
set held 0
foreach net [trunk_nets $block] {
    incr held [set_wire_type $net FIXED]
}
utl::info FLW 978 "trunk repair: check $check, wires of $destroyed nets destroyed ($trunks_rerouted trunk nets), $held trunk wires held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $work/mend_drc_$check.rpt -output_maze $work/mend_maze.log -verbose 1
foreach net [trunk_nets $block] {
    set_wire_type $net ROUTED
}
if {![design_is_routed]} {
    utl::error FLW 979 "trunk repair: the mend left unrouted nets"
}

# Nets that the router's own result still marks
set unclean [dict create]
set file [open $work/mend_drc_$check.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    dict set unclean $name 1
}
close $file
set rerouted [dict create]
if {[file exists $work/rerouted.txt]} {
    foreach name [read_names $work/rerouted.txt] {
        dict set rerouted $name 1
    }
}
dict for {name unused} $reroute {
    if {[dict exists $unclean $name]} {
        dict unset rerouted $name
    } else {
        dict set rerouted $name 1
    }
}

write_names $work/spliced.txt [dict keys $spliced]
write_names $work/changed.txt [dict keys $changed]
write_names $work/rerouted.txt [dict keys $rerouted]
write_db $::env(TRUNK_REPAIR_OUT)
