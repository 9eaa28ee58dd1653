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
# new net of its own
proc clock_driver {block name master input x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

set micron [expr {double([$block getDbUnitsPerMicron])}]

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
# repeaters like the tree's own long wires
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin takes 25 fF, so each gets a BUFx12f of its own at the
# pin. The two are driven by a twin of the leaf buffer nearest the pins, on
# that leaf's input net and at its place, so that the SRAM is clocked one
# buffer after the flip-flops around it. In r07 and r09 one buffer of the
# leaf's size drove both pins, from the pins or from the leaf's place 15 to
# 39 um away, and clocked them up to 180 ps after the earliest flip-flop with a
# transition of up to 133 ps at SS; one BUFx12f at the pins for both still
# gave 63 ps. The buffers are added after the repeaters of the root trunks,
# so that their input nets get none.

set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend sram_pins $inst_name [list $pin_name $net_name]
}
set number 0
dict for {inst_name pins} $sram_pins {
    set inst [$block findInst $inst_name]
    set net_name [lindex $pins 0 1]
    set root [$block findNet $net_name]
    set iterm [$inst findITerm [lindex $pins 0 0]]
    lassign [$iterm getAvgXY] found x y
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
        utl::error FLW 923 "no leaf buffer of $net_name for $inst_name"
    }
    set parent [[$best findITerm A] getNet]
    lassign [$best getLocation] bx by
    set twin [clock_driver $block clkbuf_sram_$number [$best getMaster] $parent $bx $by]
    foreach pin $pins {
        set iterm [$inst findITerm [lindex $pin 0]]
        lassign [$iterm getAvgXY] found px py
        set net [clock_driver $block clkbuf_sram_${number}_[lindex $pin 0] $sram_master $twin $px $py]
        $iterm connect $net
    }
    utl::info FLW 924 [format "%s clocked through clkbuf_sram_%d, a twin of leaf buffer %s on %s, %.1f um away" \
        $inst_name $number [$best getName] [$parent getName] [expr {$best_dist / $micron}]]
    incr number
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
check_placement -verbose

global_connect
