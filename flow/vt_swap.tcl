# ============================================================================
# vt_swap.tcl
# Setup repair on a routed database by threshold swaps alone
# ============================================================================

# Sourced by eco.tcl. The LVT, RVT and SLVT flavours of an ASAP7 cell have the
# same size and the same pin shapes (the cell LEFs differ only in the
# threshold implant of their obstructions), so a swap keeps every routed wire
# and the extracted parasitics stay exact. A whole reroute after the
# post-route repair of r11 moved the worst setup slack from +6.9 ps to
# -3.96 ps; a swap after the last reroute has no such drift.

# The flavour of a master name, and the SLVT twin's name
proc vt_swap_twin {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
        return ${stem}SL
    }
    return ""
}

# Combinational cells on the data part of a path (clock nets and registers,
# clock gates and latches left out) that have a faster twin
proc vt_swap_candidates {path_end} {
    set found {}
    foreach pin [[$path_end path] pins] {
        if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
            continue
        }
        set twin [vt_swap_twin $master]
        if {$twin ne ""} {
            lappend found [get_full_name $inst] $master $twin
        }
    }
    return $found
}

proc vt_swap_worst {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# Swaps a batch (instance -> {master twin}) to the twins and returns the worst
# hold slack (ps). Where that is below hold_floor (ps), the batch is swapped
# back and its cells are barred (a dict in the caller, named by barred_name).
proc vt_swap_batch {batch hold_floor barred_name} {
    upvar 1 $barred_name barred
    dict for {inst pair} $batch {
        replace_cell $inst [lindex [get_lib_cells */[lindex $pair 1]] 0]
    }
    set hold [vt_swap_worst min]
    if {$hold < $hold_floor} {
        dict for {inst pair} $batch {
            replace_cell $inst [lindex [get_lib_cells */[lindex $pair 0]] 0]
            dict set barred $inst 1
        }
    }
    return $hold
}

# Rounds of swaps. Each round calls gather with the cells barred so far and
# takes {batch note}: a batch (instance -> {master twin}) and the words that
# the round's messages give, or an empty batch when the round should stop.
# A batch that takes the worst hold slack below hold_floor (ps) is swapped
# back and its cells are barred. The messages are those of kind (setup or
# slew). Returns the number of cells swapped.
proc vt_swap_rounds {kind gather hold_floor max_rounds} {
    array set ids {setup {950 951 952} slew {953 954 955}}
    lassign $ids($kind) id_empty id_back id_done
    set swapped 0
    set barred [dict create]
    for {set round 1} {$round <= $max_rounds} {incr round} {
        lassign [{*}$gather $barred] batch note
        if {$note eq ""} {
            break
        }
        if {[dict size $batch] == 0} {
            utl::info FLW $id_empty "$kind swap round $round: $note, none left to swap"
            break
        }
        set hold [vt_swap_batch $batch $hold_floor barred]
        if {$hold < $hold_floor} {
            utl::info FLW $id_back "$kind swap round $round: [dict size $batch] cells swapped back, worst hold slack would be [format %.2f $hold] ps"
            continue
        }
        incr swapped [dict size $batch]
        utl::info FLW $id_done "$kind swap round $round: $note, [dict size $batch] cells to SLVT, worst setup slack [format %.2f [vt_swap_worst max]] ps, worst hold slack [format %.2f $hold] ps"
    }
    return $swapped
}

# The non-SLVT cells of up to path_count paths under the setup margin (ps);
# no note once the worst setup slack reaches the margin
proc vt_swap_setup_batch {margin path_count barred} {
    set worst [vt_swap_worst max]
    if {$worst >= $margin} {
        return [list {} ""]
    }
    set batch [dict create]
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack \
                          -group_path_count $path_count -endpoint_path_count 1 \
                          -slack_max $margin] {
        foreach {inst master twin} [vt_swap_candidates $path_end] {
            if {![dict exists $barred $inst]} {
                dict set batch $inst [list $master $twin]
            }
        }
    }
    return [list $batch "worst setup slack [format %.2f $worst] ps before"]
}

# Swaps the non-SLVT cells of the paths under the setup margin (ps), a batch
# of up to path_count paths a round, until the worst setup slack reaches the
# margin, no candidate is left, or max_rounds have run. Returns the number of
# cells swapped.
proc vt_swap_setup {margin hold_floor max_rounds path_count} {
    return [vt_swap_rounds setup [list vt_swap_setup_batch $margin $path_count] $hold_floor $max_rounds]
}

# Extracted parasitics of the routed database for both corners, and the flow's
# constraints read after them, since the port budgets count from the
# extracted clock arrivals. One extraction serves both corners, as in the
# final report; it equalled the sign-off command's on r11's final database.
# A database written after extract_parasitics has lost the router's patches,
# so a session that keeps wires and writes the database reads the SPEF of an
# extraction run in a session of its own (flow/eco_extract.tcl).
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc read_routed_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
}

proc routed_parasitics {spef} {
    extract_routed $spef
    read_routed_parasitics $spef
}

# Threshold swaps on the routed database for setup, then for slew, listed in
# a report
proc routed_vt_swap {report} {
    set hold [vt_swap_worst min]
    set floor [expr {min($hold, $::env(ECO_SWAP_HOLD_FLOOR))}]
    set before [dict create]
    foreach inst [get_cells *] {
        dict set before [get_full_name $inst] [get_property $inst ref_name]
    }
    set count [vt_swap_setup $::env(ECO_SWAP_MARGIN) $floor 20 20]
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
    incr count [vt_swap_slew $floor 5]
    set out [open $report w]
    puts $out "# Threshold swaps on the routed database (flow/vt_swap.tcl): instance, old master, new master"
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $before $name] && [dict get $before $name] ne $master} {
            puts $out "$name [dict get $before $name] $master"
        }
    }
    close $out
    return $count
}

# Pins over the slew limit, from the checker's own report
proc vt_swap_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# The drivers of the nets of pins over the slew limit that have an SLVT twin,
# clock nets and registers left out as in the setup swaps; no note once no
# pin is over
proc vt_swap_slew_batch {barred} {
    set violators [vt_swap_slew_violators]
    if {[llength $violators] == 0} {
        return [list {} ""]
    }
    set batch [dict create]
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set inst_name [get_full_name $inst]
            set master [get_property $inst ref_name]
            set twin [vt_swap_twin $master]
            if {$twin ne "" && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] \
                    && ![dict exists $barred $inst_name]} {
                dict set batch $inst_name [list $master $twin]
            }
        }
    }
    return [list $batch "[llength $violators] pins over"]
}

# Drivers of the nets of pins over the slew limit go to their SLVT twins,
# which drive harder, until no pin is over, no driver is left or max_rounds
# have run. Returns the number of cells swapped.
proc vt_swap_slew {hold_floor max_rounds} {
    return [vt_swap_rounds slew vt_swap_slew_batch $hold_floor $max_rounds]
}
