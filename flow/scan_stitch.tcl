# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, and their pins
# ============================================================================

# Chains 0 to 6 share the clk_core flip-flops in stripes of equal count from
# west to east, and chain 7 takes the clk_safe ones. Each chain runs down the
# west half of its stripe and back up the east half, so that both of its ends
# lie by the north edge, where its pins are placed.

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set height [expr {[[$block getDieArea] yMax] / $micron}]

# ============================================================================
# Netlist tracing
# ============================================================================

# What drives a pin from behind buffers and inverters (and clock gates if
# asked): {cell INST}, {port NAME} or {none}
proc scan_source {iterm {through_gates 0}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : {none}}]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {none}
}

# The clock port behind a register's clock pin, looked up once for each net
proc scan_clock {inst} {
    set iterm [$inst findITerm CLK]
    set net   [$iterm getNet]
    set key   [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![info exists ::scan_clocks($key)]} {
        lassign [scan_source $iterm 1] kind name
        set ::scan_clocks($key) [expr {$kind eq "port" ? $name : "unclocked"}]
    }
    return $::scan_clocks($key)
}

# Centres in microns, with the die's microns per unit
proc scan_centre {inst micron} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Down one half in bands of 5.4 um, back up the other, turning at each band
proc scan_order {flops micron} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[scan_centre $inst $micron]]
    }
    set placed [lsort -real -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set order  {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] \
            direction {-decreasing -increasing} {
        set bands {}
        foreach entry $part {
            dict lappend bands [expr {int(floor([lindex $entry 2] / 5.4))}] $entry
        }
        set turn 0
        foreach key [lsort -integer $direction [dict keys $bands]] {
            set row [lsort -real [expr {$turn ? "-decreasing" : "-increasing"}] -index 1 [dict get $bands $key]]
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
            set turn [expr {!$turn}]
        }
    }
    return $order
}

# Whether a pin at x (um) keeps 0.19 um from every pin in used
proc scan_track_free {x used} {
    foreach other $used {
        if {abs($other - $x) < 0.19} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Scan flip-flops by clock
# ============================================================================

set domains {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend domains [scan_clock $inst] $inst
    }
}
if {[lsort [dict keys $domains]] ne {clk_core clk_safe}} {
    utl::error FLW 931 "scan flip-flops are clocked from [dict keys $domains], not clk_core and clk_safe alone"
}

# A first synchronizer stage samples a flip-flop of the other clock
set first_stages {}
dict for {clock flops} $domains {
    foreach inst $flops {
        lassign [scan_source [$inst findITerm D]] kind source
        if {$kind eq "cell" && [string match SDF* [[$source getMaster] getName]] &&
            [scan_clock $source] ne $clock} {
            lappend first_stages $inst
        }
    }
}

# ============================================================================
# Chains
# ============================================================================

set core_flops [lsort -real -index 1 [lmap inst [dict get $domains clk_core] {
    list $inst [lindex [scan_centre $inst $micron] 0]
}]]
set chains {}
set length [expr {double([llength $core_flops]) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    set stripe [lrange $core_flops [expr {round($chain * $length)}] [expr {round(($chain + 1) * $length) - 1}]]
    lappend chains [scan_order [lmap entry $stripe {lindex $entry 0}] $micron]
}
lappend chains [scan_order [dict get $domains clk_safe] $micron]

# A chain never ends on a first synchronizer stage, whose output must feed
# its second stage and nothing else in operation
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {[lindex $chain $last] in $first_stages} {
        incr last -1
    }
    concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}]

# ============================================================================
# Stitching
# ============================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set used_tracks {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            lappend used_tracks [expr {[[$pin getBBox] xCenter] / $micron}]
        }
    }
}

for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]

    # Scan input to the first flip-flop
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net   [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    [[lindex $flops 0] findITerm SI] connect $net

    # Each output to the next scan input; SDFH has only QN, so the chain inverts
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [lindex $flops [expr {$i - 1}]]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_$i"]
            [$previous findITerm QN] connect $net
        }
        [[lindex $flops $i] findITerm SI] connect $net
    }

    # The last output to the scan output, in place of the tie cell
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied   [$output getNet]
    $output disconnect
    set last [lindex $flops end]
    set net  [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_$chain"]
        [$last findITerm QN] connect $net
    }
    $output connect $net
    while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set input_net NULL
        if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]] && [$driver findITerm A] ne "NULL"} {
            set input_net [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $input_net
    }

    # Pins on M5 at the north edge above the chain's ends, on free tracks
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $flops 0] $last] {
        set x [expr {0.012 + round(([lindex [scan_centre $inst $micron] 0] - 0.012) / 0.048) * 0.048}]
        while {![scan_track_free $x $used_tracks]} {
            set x [expr {$x + 0.192}]
        }
        lappend used_tracks $x
        place_pin -pin_name $port -layer M5 -location [list $x $height] -pin_size {0.024 0.240} \
            -force_to_die_boundary
    }

    puts $report "chain $chain [expr {$chain < 7 ? "clk_core" : "clk_safe"}] [llength $flops] flip-flops"
    foreach inst $flops {
        puts $report "    [$inst getName]"
    }
}
close $report

utl::info FLW 933 "[llength [dict get $domains clk_core]] clk_core and [llength [dict get $domains clk_safe]] clk_safe\
    flip-flops stitched into eight chains, [llength $first_stages] first synchronizer stages kept from chain ends"
