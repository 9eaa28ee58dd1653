# ============================================================================
# straps.tcl
# Keep-outs of the M6 and M7 power straps, and the clock trunk nets
# ============================================================================

# Keep-outs of the VDD and VSS straps on one layer, as {low high start end}
# across and along the straps. A pair and the gap between its straps make one
# keep-out, widened by the spacing a minimum wire needs to a wide strap, so
# that no track inside it can take a wire.
proc strap_keepouts {block layer_name} {
    set layer    [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical} {
                    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set keepouts {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high start end
        set margin [expr {[$layer getSpacing [expr {$high - $low}]] + [$layer getWidth] / 2}]
        set low    [expr {$low - $margin}]
        set high   [expr {$high + $margin}]
        if {[llength $keepouts] > 0} {
            lassign [lindex $keepouts end] last_low last_high last_start last_end
            if {$low <= $last_high} {
                set keepouts [lreplace $keepouts end end [list $last_low [expr {max($high, $last_high)}] \
                    [expr {min($start, $last_start)}] [expr {max($end, $last_end)}]]]
                continue
            }
        }
        lappend keepouts [list $low $high $start $end]
    }
    return $keepouts
}

# Gcell columns or rows at least half covered by keep-outs
proc blocked_gcells {keepouts gcell} {
    set cover [dict create]
    foreach keepout $keepouts {
        lassign $keepout low high
        for {set index [expr {$low / $gcell}]} {$index * $gcell < $high} {incr index} {
            dict incr cover $index [expr {min($high, ($index + 1) * $gcell) - max($low, $index * $gcell)}]
        }
    }
    return [dict keys [dict filter $cover script {index overlap} {expr {2 * $overlap >= $gcell}}]]
}

# Clock trunk nets: clock nets that reach no register or SRAM clock pin, that
# is the root nets and every net of a tree above its last buffer level (the
# trunk report's definition)
proc trunk_nets {block} {
    set trunks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set is_trunk 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK" || ([regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] \
                    && [[$iterm getMTerm] getName] eq "CLK")} {
                set is_trunk 0
                break
            }
        }
        if {$is_trunk} {
            lappend trunks $net
        }
    }
    return $trunks
}
