# ============================================================================
# trunk_runs.tcl
# Trunk runs below M6, and routed wires carried between sessions
# ============================================================================

source [file join [file dirname [info script]] wires.tcl]

# Windows round a net's pins (cell pins and ports): each pin's box grown by
# margin (database units) on every side, as {xMin yMin xMax yMax}
proc pin_windows {net margin} {
    set windows {}
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $windows
}

# Wire segments and vias below M6 of a net's wire that lie outside every
# window of its pins (the trunk report's criterion), as
# {layer-or-via xMin yMin xMax yMax}
proc trunk_outside_shapes {net margin} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set windows [pin_windows $net $margin]
    foreach_path_shape $wire path_shape {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getRoutingLevel] >= 6} {
                continue
            }
            set name [$via getName]
        } else {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getRoutingLevel] >= 6} {
                continue
            }
            set name [[$shape getTechLayer] getName]
        }
        set inside 0
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# A net's wire as operations that name their layers, vias, pins and rules,
# so that another session's database can rebuild it (wire_from_names)
proc wire_names {net} {
    set named {}
    foreach operation [wire_operations [$net getWire]] {
        set code [lindex $operation 0]
        switch -- $code {
            PATH {
                lappend named [list PATH [[lindex $operation 1] getName]]
            }
            SHORT - VWIRE {
                lappend named [list $code [lindex $operation 1] [[lindex $operation 2] getName]]
            }
            VIA {
                lappend named [list VIA [lindex $operation 1] [[lindex $operation 2] getName]]
            }
            TECH_VIA {
                lappend named [list TECH_VIA [lindex $operation 1] [[lindex $operation 2] getName]]
            }
            ITERM {
                set iterm [lindex $operation 1]
                lappend named [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                lappend named [list BTERM [[lindex $operation 1] getName]]
            }
            RULE {
                set rule [lindex $operation 1]
                lappend named [list RULE [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            default {
                lappend named $operation
            }
        }
    }
    return $named
}

# The operations of wire_names with this database's objects
proc names_to_operations {block named} {
    set tech [ord::get_db_tech]
    set operations {}
    foreach operation $named {
        set code [lindex $operation 0]
        switch -- $code {
            PATH {
                lappend operations [list PATH [$tech findLayer [lindex $operation 1]]]
            }
            SHORT - VWIRE {
                lappend operations [list $code [lindex $operation 1] [$tech findLayer [lindex $operation 2]]]
            }
            VIA {
                set via [$block findVia [lindex $operation 2]]
                if {$via eq "NULL"} {
                    utl::error FLW 981 "via [lindex $operation 2] is not in this database"
                }
                lappend operations [list VIA [lindex $operation 1] $via]
            }
            TECH_VIA {
                lappend operations [list TECH_VIA [lindex $operation 1] [$tech findVia [lindex $operation 2]]]
            }
            ITERM {
                set inst [$block findInst [lindex $operation 1]]
                lappend operations [list ITERM [$inst findITerm [lindex $operation 2]]]
            }
            BTERM {
                lappend operations [list BTERM [$block findBTerm [lindex $operation 1]]]
            }
            RULE {
                set rule [$block findNonDefaultRule [lindex $operation 1]]
                if {$rule eq "NULL"} {
                    set rule [$tech findNonDefaultRule [lindex $operation 1]]
                }
                lappend operations [list RULE [$rule getLayerRule [$tech findLayer [lindex $operation 2]]]]
            }
            default {
                lappend operations $operation
            }
        }
    }
    return $operations
}

# A net's wire replaced by one built from wire_names operations
proc wire_from_names {block net named} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    encode_wire [odb::dbWire_create $net] [names_to_operations $block $named] ROUTED
}

# A routed net held as special wires of the same shapes, which the global
# and detailed routers keep as they are; a net without wire is made special
# too, so that neither router routes it. Returns the number of shapes.
proc hold_special {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach_path_shape $wire path_shape {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
            set point [$path_shape cget -point]
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Files that carry the trunk repair's results between its sessions: a Tcl
# file that sets one variable, under a comment, and a file of names, one a
# line
proc write_setting {path comment name value} {
    set out [open $path w]
    puts $out "# $comment"
    puts $out [list set $name $value]
    close $out
}

proc write_names {path names} {
    set out [open $path w]
    puts $out [join $names \n]
    close $out
}

proc read_names {path} {
    set file [open $path]
    set names {}
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $file
    return $names
}

# ============================================================================
# Scratch routes of the trunk repair (flow/trunk_repair_scratch.tcl,
# flow/trunk_repair_group.tcl)
# ============================================================================

set ::trunk_flow_dir [file dirname [info script]]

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
# Returns the obstructions made.
proc close_outside_windows {block tech names stage} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($::env(TRUNK_WINDOW) * $dbu)}]
    set half_strip [expr {round(0.01 * $dbu)}]
    set least_gap  [expr {round(0.3 * $dbu)}]
    set pins {}
    set windows {}
    foreach name $names {
        set net [$block findNet $name]
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $boxes] != [llength [dict get $::plan_windows $name]]} {
            utl::error FLW 982 "trunk repair: [$net getName] has [llength $boxes] pins in the scratch design and [llength [dict get $::plan_windows $name]] windows in the plan"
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
    utl::info FLW 990 "trunk repair, $stage: $parted pairs of pin windows that meet parted"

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
    set made {}
    foreach box $closures {
        foreach layer_name {M2 M3 M4 M5} {
            lappend made [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
        }
    }
    utl::info FLW 994 "trunk repair, $stage: M2 to M5 closed outside [llength $windows] pin windows, [llength $closures] rectangles a layer"
    return $made
}

# One route of the nets that are not special: the global route, the trunk
# guides, the detailed route. The 3 nets of r16 routed clean in 12
# iterations; the 112 nets by pin window (r16's routed database) came down
# to 14 to 44 violations by iteration 7 and stayed there up to iteration
# 22, so the route stops at 20. Returns the number of violations, the
# number that name none of the nets given, and a dict of the given nets
# that a violation names.
proc scratch_route {work report names} {
    global_route -verbose
    source [file join $::trunk_flow_dir trunk_guides.tcl]
    detailed_route -output_drc $work/$report -output_maze $work/maze.log -verbose 1 -droute_end_iter 20
    set listed [dict create]
    foreach name $names {
        dict set listed $name 1
    }
    set violations 0
    set unnamed 0
    set kept [dict create]
    if {[file exists $work/$report]} {
        set file [open $work/$report]
        set named 1
        foreach line [split [read $file] \n] {
            if {[string match "violation type*" $line]} {
                if {!$named} {
                    incr unnamed
                }
                incr violations
                set named 0
            } elseif {[regexp {^\s*srcs:} $line]} {
                foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                    if {[dict exists $listed $name]} {
                        dict set kept $name 1
                        set named 1
                    }
                }
            }
        }
        if {$violations > 0 && !$named} {
            incr unnamed
        }
        close $file
    }
    return [list $violations $unnamed $kept]
}
# Groups, by first fit in the given order, of nets whose windows (a dict of
# net to windows) do not meet; touching counts as meeting
proc windows_meet {first second} {
    foreach a $first {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b bx0 by0 bx1 by1
            if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

proc window_groups {names windows} {
    set groups {}
    foreach name $names {
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set clash 0
            foreach other [lindex $groups $index] {
                if {[windows_meet [dict get $windows $name] [dict get $windows $other]]} {
                    set clash 1
                    break
                }
            }
            if {!$clash} {
                lset groups $index [concat [lindex $groups $index] [list $name]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $name]
        }
    }
    return $groups
}

# The scratch routes' results so far: result.tcl (a dict of net to {shapes
# below M6 outside its windows, wire as operations, wire signature}),
# routes.tcl for the splice in the plan's order, and kept.txt, the planned
# nets without a new wire, which keep their routed wires
proc write_trunk_results {work plan result} {
    write_setting $work/result.tcl "Scratch routes so far: {net {outside operations signature}} (flow/trunk_repair_scratch.tcl, flow/trunk_repair_group.tcl)" \
        result $result
    set routes {}
    set kept {}
    foreach entry $plan {
        set name [lindex $entry 0]
        if {[dict exists $result $name]} {
            lassign [dict get $result $name] left named signature
            lappend routes [list $name $named $signature]
        } else {
            lappend kept $name
        }
    }
    write_setting $work/routes.tcl "New trunk wires: {net operations signature} (flow/trunk_repair_scratch.tcl, flow/trunk_repair_group.tcl)" routes $routes
    write_names $work/kept.txt $kept
    return [list [llength $routes] [llength $kept]]
}
