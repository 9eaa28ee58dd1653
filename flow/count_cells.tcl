# ============================================================================
# count_cells.tcl
# Cell counts, area and threshold-voltage shares by stage
# ============================================================================

# SYNTH_ODB, PLACED_ODB and, once routed, FINAL_ODB name the databases; the
# table is printed and written to COUNT_REPORT.

proc count {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block  [[$db getChip] getBlock]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set counts {instances 0 flops 0 macros 0 physical 0 area 0.0 L 0 R 0 SL 0 L_area 0.0 R_area 0.0 SL_area 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type eq "BLOCK"} {
            dict incr counts macros
            dict incr counts instances
            continue
        }
        if {$type in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            dict incr counts physical
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        dict set counts area [expr {[dict get $counts area] + $area}]
        dict incr counts instances
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict incr counts flops
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            dict set counts ${vt}_area [expr {[dict get $counts ${vt}_area] + $area}]
        }
    }
    return $counts
}

set columns {synthesized placed}
set stages [dict create synthesized [count $::env(SYNTH_ODB)] placed [count $::env(PLACED_ODB)]]
if {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""} {
    lappend columns final
    dict set stages final [count $::env(FINAL_ODB)]
}

# Plan as corrected after the first synthesis of the frozen RTL (run r10)
set planned 126123

set lines {}
set heading [format "%-34s" ""]
foreach column $columns {
    append heading [format " %12s" $column]
}
lappend lines $heading

foreach {label key format} {
    "instances, macros included"     instances  %12d
    "flip-flops"                     flops      %12d
    "SRAM macros"                    macros     %12d
    "taps, end caps and fillers"     physical   %12d
    "standard-cell area (um2)"       area       %12.1f
} {
    set line [format "%-34s" $label]
    foreach column $columns {
        append line " " [format $format [dict get $stages $column $key]]
    }
    lappend lines $line
}

# Shares of standard-cell count and area by threshold voltage
foreach {label vt} {LVT L RVT R SLVT SL} {
    set line [format "%-34s" "$label share, count / area (%)"]
    foreach column $columns {
        set counts [dict get $stages $column]
        set cells  [expr {[dict get $counts instances] - [dict get $counts macros]}]
        append line " " [format "%5.1f / %4.1f" \
            [expr {100.0 * [dict get $counts $vt] / $cells}] \
            [expr {100.0 * [dict get $counts ${vt}_area] / [dict get $counts area]}]]
    }
    lappend lines $line
}

set last [lindex $columns end]
lappend lines [format "%-34s %12s %11.1f%%" "$last instances against $planned" "" \
    [expr {100.0 * [dict get $stages $last instances] / $planned}]]

set report [open $::env(COUNT_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
