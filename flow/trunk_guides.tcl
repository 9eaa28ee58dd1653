# ============================================================================
# trunk_guides.tcl
# Clock trunk guides onto usable M6 and M7 tracks
# ============================================================================

# The global router counts a track or two in the gcells under an M7 strap
# pair (or an M6 pair) where no wire fits. A trunk that it sends through such
# a gcell either gets an M7 guide that the detailed router cannot follow, so
# the run is made on M5 under the straps, or finds the sliver taken, and the
# layer assignment then lowers the whole net, so guides appear on M4 and M5
# well away from the straps. r11 failed the trunk report on 14 nets, 7 of
# each kind. The guides of trunk nets are therefore corrected before detailed
# routing: runs below M6 outside the pin gcells go up to M6 or M7, and M6 and
# M7 runs in blocked gcells move to the nearest gcells with tracks.

source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set grid_x [[$block getGCellGrid] getGridX]
set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set last_column [expr {[llength $grid_x] - 1}]
set last_row    [expr {[llength [[$block getGCellGrid] getGridY]] - 1}]

set blocked [dict create]
foreach index [blocked_gcells [strap_keepouts $block M7] $gcell] {
    dict set blocked M7 $index 1
}
foreach index [blocked_gcells [strap_keepouts $block M6] $gcell] {
    dict set blocked M6 $index 1
}

set horizontal [$tech findLayer M6]
set vertical   [$tech findLayer M7]
set layers {}
foreach level {1 2 3 4 5 6 7} {
    lappend layers [$tech findRoutingLayer $level]
}

proc guide_box {net layer via_layer x0 y0 x1 y1} {
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

proc is_blocked {blocked layer_name index} {
    return [dict exists $blocked $layer_name $index]
}

# Runs of consecutive indices in low..high that are not blocked, as {low high}
proc clear_runs {blocked layer_name low high} {
    set runs {}
    set start -1
    for {set index $low} {$index <= $high + 1} {incr index} {
        if {$index <= $high && ![is_blocked $blocked $layer_name $index]} {
            if {$start < 0} {
                set start $index
            }
        } elseif {$start >= 0} {
            lappend runs [list $start [expr {$index - 1}]]
            set start -1
        }
    }
    return $runs
}

# Nearest index on each side of low..high that is not blocked
proc clear_span {blocked layer_name low high last} {
    while {$low > 0 && [is_blocked $blocked $layer_name $low]} {
        incr low -1
    }
    while {$high < $last && [is_blocked $blocked $layer_name $high]} {
        incr high
    }
    return [list $low $high]
}

# ============================================================================
# Trunk nets
# ============================================================================

set trunks [trunk_nets $block]

# ============================================================================
# Runs below M6 raised
# ============================================================================

set raised        0
set raised_length 0
set moved         0
foreach net $trunks {
    set pin_cells [dict create]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        dict set pin_cells "[expr {[$box xCenter] / $gcell}] [expr {[$box yCenter] / $gcell}]" 1
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict set pin_cells "[expr {[$box xCenter] / $gcell}] [expr {[$box yCenter] / $gcell}]" 1
    }

    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box   [$guide getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$layer ne [$guide getViaLayer]} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > 5} {
            continue
        }
        set c0 [expr {$x0 / $gcell}]
        set c1 [expr {($x1 - 1) / $gcell}]
        set r0 [expr {$y0 / $gcell}]
        set r1 [expr {($y1 - 1) / $gcell}]
        if {$c0 == $c1 && $r0 == $r1} {
            continue
        }
        set outside 0
        for {set c $c0} {$c <= $c1} {incr c} {
            for {set r $r0} {$r <= $r1} {incr r} {
                if {![dict exists $pin_cells "$c $r"]} {
                    set outside 1
                }
            }
        }
        if {!$outside} {
            continue
        }

        # Same place on the trunk layer of the run's direction, with a via
        # stack up from the old layer at each end
        set target [expr {$r1 - $r0 > $c1 - $c0 ? $vertical : $horizontal}]
        odb::dbGuide_destroy $guide
        guide_box $net $target $target $x0 $y0 $x1 $y1
        foreach {c r} [list $c0 $r0 $c1 $r1] {
            for {set l $level} {$l < 7} {incr l} {
                guide_box $net [lindex $layers [expr {$l - 1}]] [lindex $layers $l] \
                    [expr {$c * $gcell}] [expr {$r * $gcell}] [expr {($c + 1) * $gcell}] [expr {($r + 1) * $gcell}]
            }
        }
        incr raised
        incr raised_length [expr {max($x1 - $x0, $y1 - $y0) - $gcell}]
    }

    # ========================================================================
    # M6 and M7 runs in blocked gcells moved
    # ========================================================================

    # The detailed router splits a guide several gcells wide into one run per
    # gcell column (or row) and keeps only the runs that its own path search
    # passes through. Widened over a pair, the run often kept its blocked
    # column (48 trunk runs, 129 um, on r11), and the trunk took M5 under it.
    # A run is therefore laid only in the clear gcells on either side of the
    # keep-out. At each of its ends a piece of the other layer, itself in
    # clear gcells, is laid across both sides and the old place, so that the
    # run still meets the rest of the net where a via fits.
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {$layer ne [$guide getViaLayer] || ($layer ne $horizontal && $layer ne $vertical)} {
            continue
        }
        set box [$guide getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$layer eq $vertical} {
            set low  [expr {$x0 / $gcell}]
            set high [expr {($x1 - 1) / $gcell}]
            set name M7
            set last $last_column
        } else {
            set low  [expr {$y0 / $gcell}]
            set high [expr {($y1 - 1) / $gcell}]
            set name M6
            set last $last_row
        }
        set hit 0
        for {set index $low} {$index <= $high} {incr index} {
            if {[is_blocked $blocked $name $index]} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        lassign [clear_span $blocked $name $low $high $last] low high
        odb::dbGuide_destroy $guide
        if {$layer eq $vertical} {
            set x0 [expr {$low * $gcell}]
            set x1 [expr {($high + 1) * $gcell}]
            foreach run [clear_runs $blocked M7 $low $high] {
                lassign $run left right
                guide_box $net $vertical $vertical [expr {$left * $gcell}] $y0 [expr {($right + 1) * $gcell}] $y1
            }
            foreach row [list [expr {$y0 / $gcell}] [expr {($y1 - 1) / $gcell}]] {
                lassign [clear_span $blocked M6 $row $row $last_row] bottom top
                foreach run [clear_runs $blocked M6 $bottom $top] {
                    lassign $run bottom_run top_run
                    set y [expr {$bottom_run * $gcell}]
                    set y_top [expr {($top_run + 1) * $gcell}]
                    guide_box $net $horizontal $horizontal $x0 $y $x1 $y_top
                    guide_box $net $horizontal $vertical   $x0 $y $x1 $y_top
                }
            }
        } else {
            set y0 [expr {$low * $gcell}]
            set y1 [expr {($high + 1) * $gcell}]
            foreach run [clear_runs $blocked M6 $low $high] {
                lassign $run bottom top
                guide_box $net $horizontal $horizontal $x0 [expr {$bottom * $gcell}] $x1 [expr {($top + 1) * $gcell}]
            }
            foreach column [list [expr {$x0 / $gcell}] [expr {($x1 - 1) / $gcell}]] {
                lassign [clear_span $blocked M7 $column $column $last_column] left right
                foreach run [clear_runs $blocked M7 $left $right] {
                    lassign $run left_run right_run
                    set x [expr {$left_run * $gcell}]
                    set x_right [expr {($right_run + 1) * $gcell}]
                    guide_box $net $vertical   $vertical $x $y0 $x_right $y1
                    guide_box $net $horizontal $vertical $x $y0 $x_right $y1
                }
            }
        }
        incr moved
    }
}

utl::info FLW 953 [format "trunk guides: %d runs below M6 raised (%.1f um), %d M6 and M7 runs moved off the strap pairs, %d trunk nets" \
    $raised [expr {$raised_length / double([$block getDbUnitsPerMicron])}] $moved [llength $trunks]]
