# ============================================================================
# pin_order.tcl
# Side, layer and position of every pin
# ============================================================================

read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]

# ============================================================================
# Pins by edge
# ============================================================================

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 941 "[$bterm getName] is not placed"
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[$box yMin] == [$die yMin]} {
        set side south
        set key  $x
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set key  $x
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set key  [expr {-$y}]
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set key  [expr {-$y}]
    } else {
        utl::error FLW 942 "[$bterm getName] is off the die edge"
    }
    lappend rows [list [dict get {south 0 north 1 east 2 west 3} $side] $key \
        [$bterm getName] [string tolower [$bterm getIoType]] $side $layer $x $y]
}

# ============================================================================
# Order
# ============================================================================

# South west to east is the front-end block's order, then clocks, resets
# and test on the north edge, then the faults down the east edge
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

set out [open $::env(HANDOFF_PINS) w]
puts $out [format "# %-5s %-22s %-9s %-6s %-5s %9s %9s" order pin direction side layer x_um y_um]
set order 0
foreach row $rows {
    lassign $row rank key name direction side layer x y
    puts $out [format "  %-5d %-22s %-9s %-6s %-5s %9.3f %9.3f" [incr order] $name $direction $side $layer $x $y]
}
close $out
utl::info FLW 943 "$order pins written to $::env(HANDOFF_PINS)"
