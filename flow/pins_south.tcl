# ============================================================================
# pins_south.tcl
# South pin groups centred over the logic they serve
# ============================================================================

# The groups keep the order of the front-end block from west to east, and the
# tag SRAMs between the tag and DFI groups keep a pin-free gap.

set block      [ord::get_db_block]
set micron     [expr {double([$block getDbUnitsPerMicron])}]
set core       [$block getCoreArea]
set core_left  [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]

# Eight M5 tracks between pins, and forty between groups
set pitch      0.384
set spacing    1.92

set groups {
    req {req_valid req_ready req_kind req_addr req_id req_len req_qos req_wptr}
    tag {tag_rd_valid tag_rd_id tag_rd_burst tag_rd_err tag_wr_valid tag_wr_id tag_wr_burst tag_wr_err}
    dfi {dfi_cs dfi_address}
    dp  {dp_wr_valid dp_wr_ptr dp_rd_valid dp_rd_done dp_wr_done}
}

# ============================================================================
# Ports and the centre of their logic
# ============================================================================

set starts  {}
set widths  {}
set members {}
dict for {group names} $groups {
    set pins {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $port]
            } elseif {[string match "$name\\\[*" $port]} {
                lappend bits [list [string trim [string range $port [string length $name] end] {[]}] $port]
            }
        }
        if {![llength $bits]} {
            utl::error FLW 921 "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend pins [lindex $bit 1]
        }
    }

    set sum 0.0
    set count 0
    foreach pin $pins {
        set net [[$block findBTerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 922 "the $group ports reach no placed cell"
    }

    set width [expr {[llength $pins] * $pitch}]
    dict set members $group $pins
    dict set widths  $group $width
    dict set starts  $group [expr {$sum / $count - $width / 2}]
    utl::info FLW 923 "$group pins centred over their logic at [format %.1f [expr {$sum / $count}]] um"
}

# ============================================================================
# Order and gap
# ============================================================================

set gap_left  $core_right
set gap_right $core_left
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46" &&
        ![string match *read_queue* $name] && ![string match *write_queue* $name]} {
        set box [$inst getBBox]
        set gap_left  [expr {min($gap_left,  [$box xMin] / $micron)}]
        set gap_right [expr {max($gap_right, [$box xMax] / $micron)}]
    }
}

# West to east: each group starts after the one before, and DFI after the gap
set lowest [expr {$core_left + $spacing}]
foreach group {req tag dfi dp} {
    if {$group eq "dfi"} {
        set lowest [expr {max($lowest, $gap_right + $spacing)}]
    }
    dict set starts $group [expr {max([dict get $starts $group], $lowest)}]
    set lowest [expr {[dict get $starts $group] + [dict get $widths $group] + $spacing}]
}

# East to west: each group ends before the next, and tags before the gap
set highest [expr {$core_right - $spacing}]
foreach group {dp dfi tag req} {
    if {$group eq "tag"} {
        set highest [expr {min($highest, $gap_left - $spacing)}]
    }
    dict set starts $group [expr {min([dict get $starts $group], $highest - [dict get $widths $group])}]
    set highest [expr {[dict get $starts $group] - $spacing}]
}
if {[dict get $starts req] < $core_left} {
    utl::error FLW 924 "the south pin groups do not fit beside the tag SRAM gap"
}

# ============================================================================
# Pins
# ============================================================================

dict for {group pins} $members {
    set x [dict get $starts $group]
    foreach pin $pins {
        set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $pin -layer M5 -location [list $track 0] -pin_size {0.024 0.240} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    utl::info FLW 925 "$group pins from [format %.2f [dict get $starts $group]] to [format %.2f $x] um"
}
