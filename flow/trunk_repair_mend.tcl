# ============================================================================
# trunk_repair_mend.tcl
# Neighbours of the spliced trunk wires routed again where the router's
# check marks them
# ============================================================================

# The first pass of the router's check (flow/trunk_repair_check.tcl) lists
# the markers that name a spliced trunk net (marks.txt). Giving each named
# trunk net its old wire back met the other spliced nets' new wires: on
# r18's routed database the first pass named 30 spliced nets, the second 23
# more. Here the neighbour in each marker, a net that is not a trunk net,
# loses its wire instead, every trunk wire is held (FIXED), and the detailed
# router routes the neighbours again round the new trunk wires from their
# guides, as the post-route repair does (flow/eco_route.tcl), in up to four
# attempts of the make rule where the router stops with DRT-1231. A marker
# between two trunk nets gives its spliced ones their old wires back. The
# later passes of the check find what this leaves.

source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work $::env(TRUNK_REPAIR_WORK)
source $work/old_wires.tcl
read_db $::env(TRUNK_REPAIR_OUT)
set block [ord::get_db_block]

set spliced [dict create]
foreach name [read_names $work/spliced.txt] {
    dict set spliced $name 1
}
set trunk_names [dict create]
foreach net [trunk_nets $block] {
    dict set trunk_names [$net getName] 1
}

set neighbours [dict create]
set reverted [dict create]
if {[file exists $work/marks.txt]} {
    set file [open $work/marks.txt]
    foreach line [split [string trim [read $file]] \n] {
        set marker [lindex $line 0]
        set others {}
        foreach name $marker {
            if {![dict exists $trunk_names $name]} {
                lappend others $name
            }
        }
        if {[llength $others] == 0} {
            foreach name $marker {
                if {[dict exists $spliced $name]} {
                    dict set reverted $name 1
                }
            }
        } else {
            foreach name $others {
                dict set neighbours $name 1
            }
        }
    }
    close $file
}
dict for {name unused} $reverted {
    wire_from_names $block [$block findNet $name] [dict get $old_wires $name]
    dict unset spliced $name
    utl::info FLW 986 "trunk repair: $name gets its routed wire back (a marker between two trunk nets)"
}
set destroyed 0
dict for {name unused} $neighbours {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 988 "trunk repair: $name of the router's check is not a routed net of the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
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
utl::info FLW 978 "trunk repair: wires of $destroyed neighbours destroyed, [dict size $reverted] spliced nets given their old wires, $held trunk wires held"

if {$destroyed > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $work/mend_drc.rpt -output_maze $work/mend_maze.log -verbose 1
}
foreach net [trunk_nets $block] {
    set_wire_type $net ROUTED
}
write_names $work/spliced.txt [dict keys $spliced]
write_db $::env(TRUNK_REPAIR_OUT)
