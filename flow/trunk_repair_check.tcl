# ============================================================================
# trunk_repair_check.tcl
# The router's rule check on the spliced trunk wires
# ============================================================================

# The scratch session sees every other net as special wiring, which does not
# carry every spacing rule of a routed wire: in r18 its clean routes broke
# 18 routing rules once spliced in (corner spacing on M3 to M5 and
# end-of-line spacing on M4, each between a spliced trunk net and a
# neighbour). Here the detailed router's own rule check runs over one
# vertical strip of the die (TRUNK_REPAIR_STRIP of TRUNK_REPAIR_STRIPS, each
# 1 um wider on both sides) and writes down each marker that names a net
# that the trunk repair changed (changed.txt: the spliced nets, and the nets
# that flow/trunk_repair_mend.tcl routed again), for the mend that follows.
# Over the whole die at once the check took 31 GB and was stopped for want
# of memory, and a second check in the same session, after 24 nets had
# their old wires back, wrote a report of the same size as the first, so
# each strip is a session of its own. This decides what the trunk repair
# mends; it is not the sign-off check, which runs on the final database as
# always. The check also marks shapes of nets that the repair did not
# change: on r18's routed database before the splice it marked 189, 269 and
# 160 in the first three strips, and after it 189, 268 and 155 that named
# no spliced net. Those are counted, not acted on.
#
# Most of those are end-of-line markers between two shapes of one net's own
# wire (about 700 over r25's die), on nets that the router ended with no
# violation and that the sign-off DRC passes. A marker of that kind on a
# changed net is acted on once: when it names, alone, a net that a mend has
# already routed again with no violation (rerouted.txt), it is written to
# self_marks_N.txt and counted like the others. On r25 one net's M6 marker
# of this kind came back the same after each of three mends. Any other
# marker that names a rerouted net alone is taken the same way: on r28 a
# Metal Spacing marker on M1 that names only net80618, at the same place
# before and after each mend (the first check found it before any mend),
# came back after two mends.

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]

set work   $::env(TRUNK_REPAIR_WORK)
set check  $::env(TRUNK_REPAIR_CHECK)
set strip  $::env(TRUNK_REPAIR_STRIP)
set strips $::env(TRUNK_REPAIR_STRIPS)
set changed [dict create]
foreach name [read_names $work/changed.txt] {
    dict set changed $name 1
}
set rerouted [dict create]
if {[file exists $work/rerouted.txt]} {
    foreach name [read_names $work/rerouted.txt] {
        dict set rerouted $name 1
    }
}
read_db $::env(TRUNK_REPAIR_OUT)
set block [ord::get_db_block]

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {([$die dx] + $strips - 1) / $strips}]
set x0 [expr {[$die xMin] + ($strip - 1) * $width - $dbu}]
set x1 [expr {[$die xMin] + $strip * $width + $dbu}]
set report $work/check_${check}_$strip.rpt
file delete -force $report
drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $report -marker_name trunk_check
if {![file exists $report]} {
    utl::error FLW 984 "trunk repair: the router's check wrote no report ($report)"
}

# Rule, nets and box of each marker
set markers {}
set file [open $report]
set open 0
foreach line [split [read $file] \n] {
    if {[regexp {^violation type:\s*(.*\S)} $line - rule]} {
        if {$open} {
            lappend markers [list $kind $current $box]
        }
        set kind $rule
        set current {}
        set box ""
        set open 1
    } elseif {[regexp {^\s*srcs:} $line]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            lappend current $name
        }
    } elseif {[regexp {^\s*bbox = (.*)} $line - found]} {
        set box $found
    }
}
if {$open} {
    lappend markers [list $kind $current $box]
}
close $file

set named [dict create]
set marked {}
set self_marked {}
foreach marker $markers {
    lassign $marker kind names box
    set hit 0
    foreach name $names {
        if {[dict exists $changed $name]} {
            dict set named $name 1
            set hit 1
        }
    }
    if {!$hit} {
        continue
    }
    set alone [lsort -unique $names]
    set net_name [lindex $alone 0]
    if {[llength $alone] == 1 && [dict exists $rerouted $net_name]} {
        lappend self_marked "$net_name $kind $box"
    } else {
        lappend marked [list $names]
    }
}
utl::info FLW 985 "trunk repair: check $check, strip $strip of $strips, [llength $markers] markers, [llength $marked] of them on [dict size $named] changed nets, [llength $self_marked] markers that name a rerouted net alone"
if {[llength $marked] > 0} {
    set out [open $work/marks_$check.txt a]
    puts $out [join $marked \n]
    close $out
}
if {[llength $self_marked] > 0} {
    set out [open $work/self_marks_$check.txt a]
    puts $out [join $self_marked \n]
    close $out
}

set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]
set failing 0
foreach net [trunk_nets $block] {
    if {[llength [trunk_outside_shapes $net $margin]] > 0} {
        incr failing
    }
}
utl::info FLW 987 "trunk repair: check $check, strip $strip, [llength [read_names $work/spliced.txt]] spliced trunk wires stand, $failing trunk nets with wire below M6 outside their $::env(TRUNK_WINDOW) um pin windows"
