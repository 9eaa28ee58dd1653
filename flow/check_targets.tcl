# ============================================================================
# check_targets.tcl
# Floorplan and scan targets held on the placed design
# ============================================================================

# Run through ORFS's 'make run' with CHECK_ODB naming the placed database and
# FLOORPLAN_ODB the one written before placement. Each target is printed with
# its figure, and any miss ends the run with an error.

set failures {}
proc target {passed name figure} {
    puts [format "%-4s  %-44s  %s" [expr {$passed ? "pass" : "FAIL"}] $name $figure]
    if {!$passed} {
        lappend ::failures $name
    }
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set core_left   [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]

# Area of the instances that are not physical-only, and of the core
proc cell_area {block micron} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
        }
    }
    return $area
}

# ============================================================================
# Outline and utilization
# ============================================================================

target [expr {abs($width / $height - 2.0) < 0.02}] "outline 2:1, long edge south" \
    [format "%.2f x %.2f um" $width $height]

set start_block [[$floorplan_db getChip] getBlock]
set start_util  [expr {100 * [cell_area $start_block $micron] / ([[$start_block getCoreArea] area] / $micron / $micron)}]
target [expr {abs($start_util - 54.0) < 1.0}] "starting utilization 54%" [format "%.1f%%" $start_util]

# Repair and the clock tree add several points to the placed figure
set placed_util [expr {100 * [cell_area $block $micron] / ([$core area] / $micron / $micron)}]
target [expr {$placed_util < 70.0}] "placed utilization under 70%" [format "%.1f%%" $placed_util]

# ============================================================================
# SRAMs
# ============================================================================

set payload {}
set tags    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        if {[regexp {read_queue|write_queue} [$inst getName]]} {
            lappend payload $inst
        } else {
            lappend tags $inst
        }
    }
}
target [expr {[llength $payload] == 4 && [llength $tags] == 2}] "four payload and two tag SRAMs" \
    "[llength $payload] and [llength $tags]"

# Offsets of instances' edges from a core edge, in um
proc offsets {insts edge origin micron} {
    return [lmap inst $insts {format %.3f [expr {abs([[$inst getBBox] $edge] / $micron - $origin)}]}]
}
proc largest {values} {
    return [tcl::mathfunc::max 0 {*}$values]
}

set column [lmap entry [lsort -integer -index 1 [lmap inst $payload {list $inst [[$inst getBBox] yMin]}]] {
    lindex $entry 0
}]
set order  [lmap inst $column {expr {[string match *read_queue* [$inst getName]] ? "read" : "write"}}]
set west   [offsets $payload xMin $core_left $micron]
set orient [lsort -unique [lmap inst $payload {$inst getOrient}]]
target [expr {$order eq {read read write write}}] "payload column, read pair south" $order
target [expr {[largest $west] < 0.06 && [largest [offsets [lrange $column 0 0] yMin $core_bottom $micron]] < 0.06}] \
    "payload column flush west and south" "[largest $west] um"
target [expr {$orient eq {MY}}] "payload pins face east" $orient

set tag_orient [lsort -unique [lmap inst $tags {$inst getOrient}]]
set tag_south  [offsets $tags yMin $core_bottom $micron]
target [expr {$tag_orient eq {R0}}] "tag SRAM pins face west" $tag_orient
target [expr {[largest $tag_south] < 0.06}] "tag SRAMs flush south" "[largest $tag_south] um"

# ============================================================================
# Keep-outs at the SRAM pin faces
# ============================================================================

# The soft blockage that lies against a pin face (side 1 east, -1 west),
# at least 4 um deep and along the whole face, or NULL
proc keepout {block micron x bottom top side} {
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set distance [expr {$side > 0 ? [$area xMin] - $x : $x - [$area xMax]}]
        if {[$blockage isSoft] && $distance >= 0 && $distance < 2.2 * $micron &&
            [$area getDX] >= 4.0 * $micron && [$area yMin] <= $bottom && [$area yMax] >= $top} {
            return $area
        }
    }
    return NULL
}

# Percentage of an area that standard cells fill
proc filled {block area} {
    set used 0.0
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE" &&
            [$cell xMin] >= [$area xMin] && [$cell xMax] <= [$area xMax] &&
            [$cell yMin] >= [$area yMin] && [$cell yMax] <= [$area yMax]} {
            set used [expr {$used + double([$cell getDX]) * [$cell getDY]}]
        }
    }
    return [expr {100.0 * $used / ([$area getDX] * double([$area getDY]))}]
}

foreach inst [concat $payload $tags] side [list 1 1 1 1 -1 -1] {
    set box  [$inst getBBox]
    set area [keepout $block $micron [expr {$side > 0 ? [$box xMax] : [$box xMin]}] [$box yMin] [$box yMax] $side]
    if {$area eq "NULL"} {
        target 0 "keep-out at [$inst getName]" "none"
    } else {
        set fill [filled $block $area]
        target [expr {$fill <= 10.0}] "keep-out at [$inst getName]" [format "%.1f um deep, %.0f%% filled" \
            [expr {[$area getDX] / $micron}] $fill]
    }
}

# ============================================================================
# Pins
# ============================================================================

# Side, layer and centre of each port
set pins {}
foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        dict set pins [$bterm getName] {none none 0 0}
        continue
    }
    set shape [lindex [$bpin getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $micron}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $micron}]
    set side [expr {$y < 1.0 ? "south" : ($y > $height - 1.0 ? "north" : ($x > $width - 1.0 ? "east" : "west"))}]
    dict set pins [$bterm getName] [list $side [[$shape getTechLayer] getName] $x $y]
}

set rules {
    req_*      south M5
    tag_*      south M5
    dfi_*      south M5
    dp_*       south M5
    fault_*    east  M4
    rst_*      north M5
    scan_*     north M5
    test_mode  north M5
    clk_*      north M7
}
foreach {pattern side layer} $rules {
    set wrong {}
    dict for {name pin} $pins {
        if {[string match $pattern $name] && [lrange $pin 0 1] ne [list $side $layer]} {
            lappend wrong "$name ([lrange $pin 0 1])"
        }
    }
    target [expr {![llength $wrong]}] "$pattern on $side edge, $layer" \
        [expr {[llength $wrong] ? [lrange $wrong 0 2] : "all"}]
}

set fault_y [lmap {name pin} $pins {expr {[string match fault_* $name] ? abs([lindex $pin 3] - $height / 2) : [continue]}}]
target [expr {[largest $fault_y] < $height / 10}] "faults at the middle of the east edge" \
    [format "within %.1f um" [largest $fault_y]]

set core_x [lindex [dict get $pins clk_core] 2]
set safe_x [lindex [dict get $pins clk_safe] 2]
target [expr {abs($core_x - $width / 2) < 0.02 * $width}] "clk_core at the centre of the north edge" \
    [format "%.1f um" $core_x]
target [expr {$safe_x > 0.85 * $width}] "clk_safe near the east end" [format "%.1f um" $safe_x]

# South groups from west to east, with the tag SRAMs between tag and DFI
set gap_left  [tcl::mathfunc::min {*}[lmap inst $tags {expr {[[$inst getBBox] xMin] / $micron}}]]
set gap_right [tcl::mathfunc::max {*}[lmap inst $tags {expr {[[$inst getBBox] xMax] / $micron}}]]
set spans {}
foreach group {req tag dfi dp} {
    set xs [lmap {name pin} $pins {expr {[string match ${group}_* $name] ? [lindex $pin 2] : [continue]}}]
    lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered 1
for {set i 1} {$i < 4} {incr i} {
    if {[lindex $spans $i 1] <= [lindex $spans [expr {$i - 1}] 2]} {
        set ordered 0
    }
}
target $ordered "south groups req, tag, dfi, dp from west" \
    [join [lmap span $spans {format "%s %.0f-%.0f" {*}$span}] ", "]
set in_gap [lmap {name pin} $pins {
    expr {[lindex $pin 0] eq "south" && [lindex $pin 2] > $gap_left && [lindex $pin 2] < $gap_right ? $name : [continue]}
}]
target [expr {![llength $in_gap] && [lindex $spans 1 2] < $gap_left && [lindex $spans 2 1] > $gap_right}] \
    "tag SRAMs in a pin-free gap between tag and DFI" [format "gap %.1f-%.1f um" $gap_left $gap_right]

# ============================================================================
# Scan chains
# ============================================================================

# Ports and input pins that a net reaches through buffers and inverters:
# {PORTS PINS}
proc reached {net} {
    set ports {}
    set pins  {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $ports $pins]
}

# What drives a pin from behind buffers, inverters and clock gates:
# {cell INST}, {port NAME} or {none}
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [list port [[lindex $bterms 0] getName]] : {none}}]
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {none}
}

proc clock_of {inst} {
    set key [[[$inst findITerm CLK] getNet] getName]
    if {![info exists ::clocks($key)]} {
        set ::clocks($key) [lindex [source_of [$inst findITerm CLK]] 1]
    }
    return $::clocks($key)
}

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}

set stitched 0
set lengths  {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock  [expr {$chain < 7 ? "clk_core" : "clk_safe"}]
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops  {}
    set ends   {}
    set broken ""
    while {$net ne "NULL"} {
        lassign [reached $net] ports pins
        set inputs [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
        if {![llength $inputs]} {
            set ends $ports
            break
        }
        if {[llength $inputs] > 1 || [llength $flops] > $scan_flops} {
            set broken "branches after [llength $flops] flip-flops"
            break
        }
        set flop [[lindex $inputs 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set domains [lsort -unique [lmap flop $flops {clock_of $flop}]]
    set last    [lindex $flops end]
    set first_stage 0
    if {$last ne ""} {
        lassign [source_of [$last findITerm D]] kind source
        set first_stage [expr {$kind eq "cell" && [string match SDF* [[$source getMaster] getName]] &&
                               [clock_of $source] ne $clock}]
    }
    set ok [expr {$broken eq "" && [llength $flops] && "scan_out\[$chain\]" in $ends &&
                  $domains eq [list $clock] && !$first_stage}]
    target $ok "chain $chain: $clock only, ends at scan_out" \
        [expr {$broken ne "" ? $broken : "[llength $flops] flip-flops[expr {$first_stage ? ", ends on a first synchronizer stage" : ""}][expr {$domains ne [list $clock] ? ", clocks $domains" : ""}]"}]
    incr stitched [llength $flops]
    if {$chain < 7} {
        lappend lengths [llength $flops]
    }
}
target [expr {$stitched == $scan_flops}] "every scan flip-flop on a chain" "$stitched of $scan_flops"
set shortest [tcl::mathfunc::min {*}$lengths]
target [expr {$shortest && [tcl::mathfunc::max {*}$lengths] <= 1.02 * $shortest + 1}] "clk_core chains balanced" \
    "$shortest to [tcl::mathfunc::max {*}$lengths]"

# ============================================================================
# Layers
# ============================================================================

set signal_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
target [expr {[regexp {^M[1-7]$} $::env(MIN_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
    "signals on M1 to M7" $signal_layers

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) >= 2.0 * $micron} {
                lappend supply_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
target [expr {$supply_layers eq {M1 M2 M5 M6 M7 M8 M9}}] "grid: rails M1 M2, straps M5 to M7, mesh M8 M9" \
    $supply_layers

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    utl::error FLW 951 "[llength $failures] floorplan and scan targets missed"
}
utl::info FLW 952 "every floorplan and scan target is met"
