# ============================================================================
# post_cts.tcl
# SRAM clocks, root buffers, then repair on the built tree
# ============================================================================

# ============================================================================
# Helpers
# ============================================================================

set block  [ord::get_db_block]

# Leaf nets of a clock net: its tree is followed through buffers and
# inverters down to the nets that reach flip-flop clock pins
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A buffer of the given cell at a location, driven from a net, that drives a
# new net of its own; a name already taken gets a number
proc clock_driver {block name master input x y} {
    set base $name
    for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr copy} {
        set name ${base}_$copy
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Worst transition over the flip-flop clock pins of a net, at the slow corner
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set micron [expr {double([$block getDbUnitsPerMicron])}]

# Trunk drivers and the buffers of a tree's levels 0 and 1 (the register
# tree's root buffer among them)
proc top_of_tree {name} {
    return [expr {[dict exists $::trunk_drivers $name] || [regexp {^(clk_(core|safe)_root|clkbuf_regs_|clkbuf_[01]_)} $name]}]
}

# Register clock pins reached from a clock net through buffers, inverters
# and clock gates
proc registers_behind {net} {
    set count 0
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                incr count
            } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $count
}

# Takes out the repeaters that the long-net repair added (instances not in
# the dict before) unless the first buffer above them that the repair did
# not add is a root buffer or a tree buffer of level 0 or 1, a port drives
# them, or least registers or more lie behind them. A repeater taken out leaves one net: the net that existed
# before the repair keeps the loads. Returns the counts kept and taken out.
proc hold_repeaters_to_top {block before nets_before least} {
    set added [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set added [$inst getName] $inst
        }
    }
    set off {}
    dict for {name inst} $added {
        set current $inst
        set origin ""
        while {1} {
            set driver [[[$current findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set above [$driver getInst]
            if {[dict exists $added [$above getName]]} {
                set current $above
                continue
            }
            set origin [$above getName]
            break
        }
        if {$origin eq "" || [top_of_tree $origin]} {
            dict set ::trunk_drivers $name 1
        } elseif {[registers_behind [[$inst findITerm Y] getNet]] < $least} {
            lappend off $inst
        }
    }
    foreach inst $off {
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        set keep $input
        set drop $output
        if {![dict exists $nets_before [$input getName]] && [dict exists $nets_before [$output getName]]} {
            set keep $output
            set drop $input
        }
        foreach iterm [$drop getITerms] {
            $iterm disconnect
            $iterm connect $keep
        }
        if {[llength [$drop getBTerms]] > 0} {
            utl::error FLW 935 "repeater [$inst getName] sits on a port's net"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $drop
    }
    return [list [expr {[dict size $added] - [llength $off]}] [llength $off]]
}

# ============================================================================
# Root buffers
# ============================================================================

# Each clock port drives one buffer directly below its pin, so that the
# long trunk to the tree's first branch is driven by a BUFx24 and not by
# the port
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set row_height 0.27
foreach port {clk_core clk_safe} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    set core [$block getCoreArea]
    set ry [expr {[$core yMax] - round(2 * $row_height * $micron)}]
    set loads [$port_net getITerms]
    set trunk [clock_driver $block ${port}_root $root_master $port_net $px $ry]
    foreach load $loads {
        $load disconnect
        $load connect $trunk
    }
    utl::info FLW 927 "$port drives ${port}_root below its pin, which drives [llength $loads] loads"
}

# The root buffers' trunks are longer than any net of the tree, so they get
# repeaters like the tree's own long wires. The long-net repair buffers
# every clock net over 40 um, and a repeater low in a tree makes the few
# registers behind it late against all the others: in r24 two of them put
# the request port's registers 76.1 ps after the port registers' mean at SS
# (the limit is 62.5). A repeater is therefore kept where a port, a root
# buffer or a buffer of a tree's levels 0 and 1 drives it, or where at least
# 256 registers lie behind it (above level 5 of the register tree), and
# taken out elsewhere. The nets it leaves are held to the transition limits
# by the splits below, which keep each branch's depth. The root buffers and
# the repeaters behind them are the trunk drivers, which no split moves.
set ::trunk_drivers [dict create clk_core_root 1 clk_safe_root 1]
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
set nets_before_repair [dict create]
foreach net [$block getNets] {
    dict set nets_before_repair [$net getName] 1
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40
lassign [hold_repeaters_to_top $block $before_repair $nets_before_repair 256] kept removed
utl::info FLW 939 "long-net repair: $kept repeaters kept at the top of the tree or before 256 registers or more, $removed taken out"

# ============================================================================
# Leaf nets
# ============================================================================

# Worst transition over every load of a net, at the corners loaded
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# A clock net driven by a buffer, halved: its sinks are split across the
# longer side of their box and the second half is driven by a copy of the
# buffer on the same input net, so that the branch keeps its depth. Where
# the buffer is itself driven by a buffer, the copy stands at the second
# half's centre and the buffer moves to the first half's centre. Where it is
# driven by a clock gate, a port, a trunk driver or a buffer of a tree's
# levels 0 and 1, both stay where the buffer stood, so that the top of the
# tree keeps the places that the tree builder gave it: a
# clock gate's ICGx4 reads over 50 ps at SS where it drives two buffers
# 50 um apart. With near 0 the copy goes to the half's centre in every
# case, as for the leaves. Nets with fewer than least sinks are left;
# returns 1 if the net was split
proc split_clock_net {block net {near 1} {least 4}} {
    set driver [$net getFirstOutput]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $sinks] < $least} {
        return 0
    }

    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]

    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set input_driver [$input getFirstOutput]
    set twin [expr {!$near || ($input_driver ne "NULL" && [regexp {^BUF} [[[$input_driver getInst] getMaster] getName]])}]
    if {$near && $input_driver ne "NULL" && [top_of_tree [[$input_driver getInst] getName]]} {
        set twin 0
    }
    set cx [expr {round([::tcl::mathop::+ {*}[lmap sink $second {lindex $sink 1}]] / double([llength $second]))}]
    set cy [expr {round([::tcl::mathop::+ {*}[lmap sink $second {lindex $sink 2}]] / double([llength $second]))}]
    set bx [expr {round([::tcl::mathop::+ {*}[lmap sink $first {lindex $sink 1}]] / double([llength $first]))}]
    set by [expr {round([::tcl::mathop::+ {*}[lmap sink $first {lindex $sink 2}]] / double([llength $first]))}]
    if {$twin} {
        set half_net [clock_driver $block [$buffer getName]_split [$buffer getMaster] $input $cx $cy]
        $buffer setLocation $bx $by
    } else {
        lassign [$buffer getLocation] x y
        set half_net [clock_driver $block [$buffer getName]_split [$buffer getMaster] $input $x $y]
    }
    if {[dict exists $::trunk_drivers [$buffer getName]]} {
        dict set ::trunk_drivers [[[$half_net getFirstOutput] getInst] getName] 1
    }
    foreach sink $second {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $half_net
    }
    return 1
}

# Clock nets driven by a buffer, with the worst transition at a load
proc buffered_clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# Routing raised the transition of the queue entries' gated leaves by up to
# 40% over the placement estimate (r10: 36 ps estimated, 48 ps extracted at
# SS), so every leaf above 30 ps at SS is split in two here. The second half
# is driven by a copy of the leaf's buffer on the same input net, and the
# branch keeps its depth.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_limit 30.0
set split 0
foreach net [buffered_clock_nets $block] {
    if {[leaf_slew $net] <= $leaf_limit} {
        continue
    }
    incr split [split_clock_net $block $net 0]
}
utl::info FLW 928 "$split leaf nets over [format %.0f $leaf_limit] ps at SS split in two"

# ============================================================================
# Every net of the tree
# ============================================================================

# The tree builder drives the root net of each clock gate's tree and the
# nets of its H-tree's last levels from one BUFx24 with up to 18 BUFx24
# loads over 40 to 90 um, and a long-wire repeater of a leaf can be a
# BUFx4f. In r16 these nets read up to 64.1 ps at SS on placement
# parasitics and 56.4 ps extracted, over the requirements' 45 ps. On r16's
# nets that reach no register, the extracted transition at a load was at
# most 1.17 times the placement estimate at SS and 1.23 times at FF, so
# every net of the tree is held to 36 ps at the corners loaded (36 x 1.23 =
# 44.3 ps). A net over that whose buffer is smaller than BUFx24 gets a
# BUFx24; a net whose buffer is a BUFx24 is split in two as the leaves are
# (down to one load a half, where a leaf keeps at least two),
# which adds one load to the net above. A half that stays at its buffer's
# place (the top of the tree, above) can be one BUFx24 driving one load
# over a long wire, which neither sizing nor splitting mends (r27: 56.1 ps
# estimated and 48.3 ps extracted at SS over 98 um). The driver of a net
# over the limit that cannot be split moves halfway towards its loads'
# centre where a buffer drives its input, so that the wire is shared by two
# BUFx24 stages and the branch keeps its depth; the input net is then held
# to the limit by the same passes. A repeater halfway along the wire would
# put one more stage into the branch: on r27's placement it made the
# branch 18 to 27 ps later than before. Only where a clock gate or a port
# drives the input does the net get such a BUFx24 repeater, at the middle
# between its driver and its loads' centre. The step repeats until no
# net is over or a pass changes nothing, and a net left over the limit is a
# warning. The step comes before the SRAM taps, which
# are chosen on the finished tree, and once more after them.
# ORFS sources this script inside a procedure, so the step's figures are
# kept in the global namespace
set ::tree_limit 36.0
set ::tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::tree_split 0
set ::tree_sized 0
set ::tree_repeated 0

# A BUFx24 on the net halfway between its driver and its loads' centre,
# which takes the loads; returns 1, or 0 for a net with no load
proc repeat_clock_net {block net} {
    set driver [$net getFirstOutput]
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found lx ly
        if {!$found} {
            lassign [[$iterm getInst] getLocation] lx ly
        }
        lappend loads $iterm
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
    }
    if {[llength $loads] == 0} {
        return 0
    }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} {
        lassign [[$driver getInst] getLocation] dx dy
    }
    set x [expr {round(($dx + $x / [llength $loads]) / 2.0)}]
    set y [expr {round(($dy + $y / [llength $loads]) / 2.0)}]
    set buffer [$driver getInst]
    set half_net [clock_driver $block [$buffer getName]_repeat $::tree_master $net $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $half_net
    }
    return 1
}

# The driver of the net moved halfway towards its loads' centre, where a
# buffer drives its input and the loads' centre lies at least 10 um away;
# returns 1 if it moved
proc move_clock_driver {block net} {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    set above [$input getFirstOutput]
    if {$above eq "NULL" || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
        return 0
    }
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        lassign [[$iterm getInst] getLocation] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
        incr count
    }
    if {$count == 0} {
        return 0
    }
    lassign [$buffer getLocation] bx by
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {abs($x - $bx) + abs($y - $by) < 10.0 * [$block getDbUnitsPerMicron]} {
        return 0
    }
    $buffer setLocation [expr {round(($bx + $x) / 2.0)}] [expr {round(($by + $y) / 2.0)}]
    return 1
}
set ::tree_moved 0

proc hold_tree_nets {block stage} {
    global tree_limit tree_master tree_split tree_sized tree_repeated tree_moved
    for {set pass 1} {$pass <= 8} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        set over 0
        foreach net [buffered_clock_nets $block] {
            if {[load_slew $net] <= $tree_limit} {
                continue
            }
            incr over
            set buffer [[$net getFirstOutput] getInst]
            if {[[$buffer getMaster] getName] ne [$tree_master getName]} {
                $buffer swapMaster $tree_master
                incr tree_sized
                incr changed
            } elseif {[split_clock_net $block $net 1 2]} {
                incr tree_split
                incr changed
            } elseif {[move_clock_driver $block $net]} {
                incr tree_moved
                incr changed
            } elseif {[repeat_clock_net $block $net]} {
                incr tree_repeated
                incr changed
            }
        }
        utl::info FLW 936 "tree $stage, pass $pass: $over clock nets over [format %.0f $tree_limit] ps, $changed changed"
        if {$changed == 0} {
            break
        }
    }
}
hold_tree_nets $block "before the SRAM taps"

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin takes 25 fF, so each gets a BUFx12f of its own at the
# pin. The pair is driven by a twin of a register tree buffer, on that
# buffer's input net and at its place: the nearest leaf buffer, or the one
# or two levels above it, each 25 to 45 ps earlier. Each tap is built and
# timed. Of the taps at which setup is met at the SRAM's inputs and from its
# read data, the one with the most hold slack at the inputs is kept, else
# the one with the best setup. Hold that is still missing is left to repair,
# because at FF it fails even with the SRAM clocked with its address
# registers: the typical-only view asks 50 ps at every corner. The buffers
# are added after the repeaters of the root trunks, so that their input
# nets get none.

set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend sram_pins $inst_name [list $pin_name $net_name]
}

# Nearest leaf buffer and the two tree buffers above it
set plan [dict create]
dict for {inst_name pins} $sram_pins {
    set inst [$block findInst $inst_name]
    set root [$block findNet [lindex $pins 0 1]]
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y
    if {!$found} {
        utl::error FLW 926 "$inst_name has no clock pin shape"
    }

    set best ""
    set best_dist 0
    foreach leaf [clock_leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set dist [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $dist < $best_dist} {
            set best [$driver getInst]
            set best_dist $dist
        }
    }
    if {$best eq ""} {
        utl::error FLW 923 "no leaf buffer of [$root getName] for $inst_name"
    }
    set chain [list $best]
    while {[llength $chain] < 3} {
        set above [[[lindex $chain end] findITerm A] getNet]
        set driver [$above getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend chain [$driver getInst]
    }

    dict set plan $inst_name [dict create chain $chain level 0]
}

# A twin of the chain's buffer at a level drives the BUFx12f at each pin
proc sram_build {block inst_name pins buffer number master} {
    set inst [$block findInst $inst_name]
    set input [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] bx by
    set twin [clock_driver $block clkbuf_sram_$number [$buffer getMaster] $input $bx $by]
    foreach pin $pins {
        set iterm [$inst findITerm [lindex $pin 0]]
        $iterm disconnect
        lassign [$iterm getAvgXY] found px py
        set net [clock_driver $block clkbuf_sram_${number}_[lindex $pin 0] $master $twin $px $py]
        $iterm connect $net
    }
}

proc sram_remove {block number pins} {
    foreach name [concat clkbuf_sram_$number [lmap pin $pins {string cat clkbuf_sram_${number}_ [lindex $pin 0]}]] {
        set net [$block findNet ${name}_net]
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}

# Worst slacks at an SRAM: setup and hold at its inputs, setup of its
# read data, over the corners loaded
proc sram_slacks {inst_name} {
    set setup_in 1e9
    set hold_in 1e9
    set setup_out 1e9
    foreach pin [get_pins $inst_name/*] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {clk$} $name]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {[get_property $pin direction] eq "output"} {
            set setup_out [expr {min($setup_out, $setup)}]
        } else {
            set setup_in [expr {min($setup_in, $setup)}]
            set hold_in [expr {min($hold_in, [get_property $pin slack_min])}]
        }
    }
    return [list $setup_in $hold_in $setup_out]
}

set numbers [dict create]
set number 0
dict for {inst_name pins} $sram_pins {
    dict set numbers $inst_name $number
    incr number
}
set levels [tcl::mathfunc::max {*}[lmap {inst_name entry} $plan {llength [dict get $entry chain]}]]
for {set level 0} {$level < $levels} {incr level} {
    dict for {inst_name entry} $plan {
        set chain [dict get $entry chain]
        if {$level >= [llength $chain]} {
            continue
        }
        set number [dict get $numbers $inst_name]
        if {$level > 0} {
            sram_remove $block $number [dict get $sram_pins $inst_name]
        }
        sram_build $block $inst_name [dict get $sram_pins $inst_name] [lindex $chain $level] $number $sram_master
        dict set plan $inst_name level $level
    }
    estimate_parasitics -placement
    dict for {inst_name entry} $plan {
        if {$level >= [llength [dict get $entry chain]]} {
            continue
        }
        lassign [sram_slacks $inst_name] setup_in hold_in setup_out
        set setup [expr {min($setup_in, $setup_out)}]
        set score [expr {$setup >= 0 ? $hold_in : $setup - 1e6}]
        dict set plan $inst_name trials $level [list $score [get_property [get_pins $inst_name/rclk] arrival_max_rise] \
            $setup_in $hold_in $setup_out]
    }
}

set rebuilt 0
dict for {inst_name entry} $plan {
    set best_level 0
    dict for {level trial} [dict get $entry trials] {
        if {[lindex $trial 0] > [lindex [dict get $entry trials $best_level] 0]} {
            set best_level $level
        }
    }
    if {$best_level != [dict get $entry level]} {
        set number [dict get $numbers $inst_name]
        sram_remove $block $number [dict get $sram_pins $inst_name]
        sram_build $block $inst_name [dict get $sram_pins $inst_name] [lindex [dict get $entry chain] $best_level] \
            $number $sram_master
        dict set plan $inst_name level $best_level
        incr rebuilt
    }
}
if {$rebuilt > 0} {
    estimate_parasitics -placement
}

dict for {inst_name entry} $plan {
    set buffer [lindex [dict get $entry chain] [dict get $entry level]]
    foreach {level trial} [dict get $entry trials] {
        lassign $trial score arrival setup_in hold_in setup_out
        utl::info FLW 930 [format "%s twin of level %d: clock %.1f ps, setup %.1f, hold %.1f at the inputs, read data setup %.1f" \
            $inst_name $level $arrival $setup_in $hold_in $setup_out]
    }
    utl::info FLW 924 [format "%s clocked through clkbuf_sram_%d, a twin of %s, %d levels above the leaf" \
        $inst_name [dict get $numbers $inst_name] [$buffer getName] [dict get $entry level]]
}

# The SRAM taps add loads to nets of the tree (r16: two BUFx24 on one net),
# so the step runs once more, and the nets left over the limit are listed
hold_tree_nets $block "after the SRAM taps"
estimate_parasitics -placement
set left {}
foreach net [buffered_clock_nets $block] {
    set slew [load_slew $net]
    if {$slew > $::tree_limit} {
        lappend left [format "%s %.1f ps" [$net getName] $slew]
    }
}
utl::info FLW 937 "$::tree_split tree nets split, $::tree_sized buffers sized to BUFx24, $::tree_moved drivers moved towards their loads and $::tree_repeated repeaters added; [llength $left] nets over [format %.0f $::tree_limit] ps"
if {[llength $left] > 0} {
    utl::warn FLW 929 "clock nets left over [format %.0f $::tree_limit] ps by the tree step: [join $left {, }]"
}

detailed_placement
global_connect

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree is built, so the constraints are read again before
# any repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Routed setup in r10 read 31 ps worse than the global-route estimate, so
# repair before routing aims 30 ps above zero
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper
detailed_placement

# ============================================================================
# Clock cells clear of the M6 and M7 straps
# ============================================================================

source [file join [file dirname [info script]] straps.tcl]

# Smallest shift, in steps of step, that takes the span low..high out of the
# blocked gcells
proc clear_shift {low high blocked gcell step} {
    for {set count 0} {$count <= 40} {incr count} {
        foreach shift [list [expr {-$count * $step}] [expr {$count * $step}]] {
            set clear 1
            for {set index [expr {($low + $shift) / $gcell}]} {$index <= ($high + $shift) / $gcell} {incr index} {
                if {$index in $blocked} {
                    set clear 0
                }
            }
            if {$clear} {
                return $shift
            }
        }
    }
    return 0
}

# A trunk pin in a gcell column under an M7 pair, or a row under an M6 pair,
# has no trunk track to leave by. The global router then assigns the edge
# below M6 and lowers the whole net's layer range, so the trunk drifts onto
# M4 and M5. The buffers and clock gates of trunk nets are moved until their
# clock pins lie in gcells that keep at least half their tracks. The gcell
# is 15 M2 track pitches from the die origin, as in the global router.
set m2_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]
set gcell     [expr {15 * (([lindex $m2_tracks end] - [lindex $m2_tracks 0]) / ([llength $m2_tracks] - 1))}]
set site      [[lindex [$block getRows] 0] getSite]
set blocked_columns [blocked_gcells [strap_keepouts $block M7] $gcell]
set blocked_rows    [blocked_gcells [strap_keepouts $block M6] $gcell]

# Cells of the trunk nets
set trunk_cells [dict create]
foreach net [trunk_nets $block] {
    foreach iterm [$net getITerms] {
        dict set trunk_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}

# Rows by their lower edge, for the orientation of a cell moved across rows
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Detailed placement puts a cell moved into occupied sites back on the
# nearest free one, often the one it left, so a cell still in a blocked gcell
# after the first pass is held FIRM at its clear place for the next pass,
# unless it would overlap a fixed cell or another held one
set start [dict create]
set held  {}
for {set pass 0} {$pass <= 3} {incr pass} {
    set count 0
    dict for {name inst} $trunk_cells {
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend pins [$iterm getBBox]
            }
        }
        set x_low  [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
        set x_high [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
        set y_low  [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
        set y_high [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
        set dx [clear_shift $x_low $x_high $blocked_columns $gcell [$site getWidth]]
        set dy [clear_shift $y_low $y_high $blocked_rows $gcell [$site getHeight]]
        if {$dx == 0 && $dy == 0} {
            continue
        }
        incr count
        if {$pass == 3} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![dict exists $start $name]} {
            dict set start $name [list $x $y]
        }
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        if {$pass == 0} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set overlap 0
        foreach other $fixed_boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                set overlap 1
                break
            }
        }
        if {$overlap || ![dict exists $row_orient $y0]} {
            continue
        }
        $inst setOrient [dict get $row_orient $y0]
        $inst setPlacementStatus FIRM
        lappend held $inst
        lappend fixed_boxes [list $x0 $y0 $x1 $y1]
    }
    if {$count == 0 || $pass == 3} {
        break
    }
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# A cell held at its clear place can overlap a tap cell (r11: an ICGx4 of a
# read-queue entry), so the cells are legalized once more
detailed_placement

set distance 0.0
set longest  0.0
dict for {name location} $start {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set step     [expr {(abs($new_x - $x) + abs($new_y - $y)) / $micron}]
    set distance [expr {$distance + $step}]
    set longest  [expr {max($longest, $step)}]
}
utl::info FLW 934 [format "%d of %d trunk clock cells moved clear of the straps, %.1f um in all, %.2f um at most, %d held, %d left in blocked gcells" \
    [dict size $start] [dict size $trunk_cells] $distance $longest [llength $held] $count]

check_placement -verbose

global_connect
