# ============================================================================
# bad_targets.tcl
# Placed design broken against floorplan and scan targets
# ============================================================================

# Reads CHECK_ODB and writes BAD_ODB, with one fault of each kind that the
# target check must find. bad_targets.expected lists the targets that fail.

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Payload SRAM turned to face west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [string match *read_queue* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
        break
    }
}

# Fault output moved to the north edge on M5
set die [$block getDieArea]
place_pin -pin_name fault_parity -layer M5 -pin_size {0.024 0.240} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / $micron / 4}] [expr {[$die yMax] / $micron}]]

# Keep-out at the west tag SRAM removed
set tag_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && ![regexp {queue} [$inst getName]]} {
        set tag_left [expr {min($tag_left, [[$inst getBBox] xMin])}]
    }
}
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] < $tag_left && [[$blockage getBBox] xMax] > $tag_left - 3 * $micron} {
        odb::dbBlockage_destroy $blockage
    }
}

# Chain 3 continued through the first clk_safe flip-flop
proc first_flop {block port} {
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
            if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
}
[[first_flop $block {scan_in[3]}] findITerm SI] connect [[[first_flop $block {scan_in[7]}] findITerm QN] getNet]

write_db $::env(BAD_ODB)
