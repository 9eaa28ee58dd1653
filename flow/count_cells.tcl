# ============================================================================
# count_cells.tcl
# Cell counts and area at synthesis and placement
# ============================================================================

# SYNTH_ODB and PLACED_ODB name the databases; the table is printed and
# written to COUNT_REPORT.

proc count {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block  [[$db getChip] getBlock]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set counts {instances 0 flops 0 macros 0 physical 0 area 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type eq "BLOCK"} {
            dict incr counts macros
        } elseif {$type in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            dict incr counts physical
            continue
        } else {
            dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / $micron / $micron}]
        }
        dict incr counts instances
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict incr counts flops
        }
    }
    return $counts
}

set synthesized [count $::env(SYNTH_ODB)]
set placed      [count $::env(PLACED_ODB)]
set planned     50000

set lines {}
lappend lines [format "%-34s %12s %12s" "" synthesized placed]
foreach {label key} {
    "instances, macros included"     instances
    "flip-flops"                     flops
    "SRAM macros"                    macros
    "taps and end caps"              physical
} {
    lappend lines [format "%-34s %12d %12d" $label [dict get $synthesized $key] [dict get $placed $key]]
}
lappend lines [format "%-34s %12.1f %12.1f" "standard-cell area (um2)" [dict get $synthesized area] [dict get $placed area]]
lappend lines [format "%-34s %12s %11.1f%%" "placed instances against $planned" "" \
    [expr {100.0 * [dict get $placed instances] / $planned}]]

set report [open $::env(COUNT_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
