# ============================================================================
# wires.tcl
# Routed wires held through a detailed route, and their signatures
# ============================================================================

# The detailed router keeps a net whose wire starts with a FIXED path: it
# neither rips it up nor writes it back, and every other net is routed
# around it. A wire is held by encoding it again, path for path, with the
# FIXED type, and freed by encoding it again as ROUTED; the shapes stay as
# they were, which wire_signature shows.

# The decoded operations of a wire, as a list of {opcode values...}, with
# each point's and via's junction id, so that branches can be rebuilt
proc wire_operations {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                lappend operations [list PATH [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend operations [list JUNCTION [$decoder getJunctionValue]]
            } \
            $odb::dbWireDecoder_SHORT {
                lappend operations [list SHORT [$decoder getJunctionValue] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_VWIRE {
                lappend operations [list VWIRE [$decoder getJunctionValue] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend operations [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend operations [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend operations [list VIA [$decoder getJunctionId] [$decoder getVia]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend operations [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                # The rectangle's four offsets stand in the wire's data from
                # the operation on, which Tcl cannot read through getRect
                set index [$decoder getJunctionId]
                set offsets {}
                for {set at $index} {$at < $index + 4} {incr at} {
                    lappend offsets [$wire getData $at]
                }
                lappend operations [list RECT {*}$offsets]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend operations [list ITERM [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend operations [list BTERM [$decoder getBTerm]]
            } \
            $odb::dbWireDecoder_RULE {
                lappend operations [list RULE [$decoder getRule]]
            } \
            $odb::dbWireDecoder_END_DECODE {
                break
            } \
            default {
                utl::error FLW 971 "wire of [[$wire getNet] getName]: operation $opcode not known"
            }
    }
    return $operations
}

# The wire type of the first path of a net's wire, or "" without a wire
proc wire_type {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    return [$decoder getWireType]
}

# A wire encoded from its operations (wire_operations) with every path of
# type (FIXED or ROUTED). Branches keep their junctions through a map from the
# old junction ids to the encoder's new ones.
proc encode_wire {wire operations type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set operation [lindex $operations $index]
        set rule ""
        set next [lindex $operations [expr {$index + 1}]]
        if {[lindex $next 0] eq "RULE"} {
            set rule [lindex $next 1]
        }
        switch -- [lindex $operation 0] {
            PATH {
                if {$rule ne ""} {
                    $encoder newPath [lindex $operation 1] $type $rule
                } else {
                    $encoder newPath [lindex $operation 1] $type
                }
            }
            JUNCTION {
                set junction [dict get $junctions [lindex $operation 1]]
                if {$rule ne ""} {
                    $encoder newPath $junction $type $rule
                } else {
                    $encoder newPath $junction $type
                }
            }
            SHORT {
                set junction [dict get $junctions [lindex $operation 1]]
                if {$rule ne ""} {
                    $encoder newPathShort $junction [lindex $operation 2] $type $rule
                } else {
                    $encoder newPathShort $junction [lindex $operation 2] $type
                }
            }
            VWIRE {
                set junction [dict get $junctions [lindex $operation 1]]
                if {$rule ne ""} {
                    $encoder newPathVirtualWire $junction [lindex $operation 2] $type $rule
                } else {
                    $encoder newPathVirtualWire $junction [lindex $operation 2] $type
                }
            }
            POINT {
                lassign $operation - old x y
                dict set junctions $old [$encoder addPoint $x $y]
            }
            POINT_EXT {
                lassign $operation - old x y ext
                dict set junctions $old [$encoder addPoint $x $y $ext]
            }
            VIA {
                dict set junctions [lindex $operation 1] [$encoder addVia [lindex $operation 2]]
            }
            TECH_VIA {
                dict set junctions [lindex $operation 1] [$encoder addTechVia [lindex $operation 2]]
            }
            RECT {
                lassign $operation - x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
            }
            ITERM {
                $encoder addITerm [lindex $operation 1]
            }
            BTERM {
                $encoder addBTerm [lindex $operation 1]
            }
            RULE {
            }
        }
    }
    $encoder end
}

# The wire of net encoded again with every path of type (FIXED or ROUTED),
# its shapes unchanged
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set operations [wire_operations $wire]
    set before [wire_signature $net]
    encode_wire $wire $operations $type
    if {[wire_signature $net] ne $before} {
        utl::error FLW 972 "wire of [$net getName] changed its shapes when encoded as $type"
    }
    if {[wire_type $net] ne $type} {
        utl::error FLW 973 "wire of [$net getName] reads [wire_type $net] after encoding as $type"
    }
    return 1
}

# The shapes of a net's wire, vias by name, as one sorted string; equal
# strings mean equal wires
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shapes {}
    foreach_path_shape $wire path_shape {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
            if {[$shape getTechVia] ne "NULL"} {
                set name [[$shape getTechVia] getName]
            } else {
                set name [[$shape getVia] getName]
            }
            lappend shapes "via $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        } else {
            lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    return [join [lsort $shapes] \n]
}

# Runs body once for each shape of a wire, path by path, with var set to the
# path shape (its shape and point); break and continue act as in a loop
proc foreach_path_shape {wire var body} {
    upvar 1 $var path_shape
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set code [catch {uplevel 1 $body} result options]
            switch -- $code {
                0 - 4 {}
                3 {return}
                default {
                    dict incr options -level
                    return -options $options $result
                }
            }
        }
    }
}

# Pins that the detailed router stopped on with DRT-1231 (no access point),
# one inst/term or PIN/port a line in file, as the make rules gather them
# from the router's log: each one's net loses its wire, so that the next
# attempt routes it again from its guide. Returns the number of wires
# destroyed; no file, none.
proc destroy_unreached {block file} {
    set destroyed 0
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set names [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
    foreach name $names {
        set cut [string last / $name]
        set inst_name [string range $name 0 [expr {$cut - 1}]]
        set term_name [string range $name [expr {$cut + 1}] end]
        if {$inst_name eq "PIN"} {
            set bterm [$block findBTerm $term_name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set inst [$block findInst $inst_name]
            set net "NULL"
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $term_name]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net eq "NULL"} {
            utl::error FLW 975 "pin $name of the router's DRT-1231 is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
            utl::info FLW 976 "[$net getName]: wire destroyed, its pin $name had no access point"
        }
    }
    return $destroyed
}
