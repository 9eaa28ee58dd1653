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
