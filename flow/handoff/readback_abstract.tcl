# ============================================================================
# readback_abstract.tcl
# Block abstract and timing models under a wrapper
# ============================================================================

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach model $::env(HANDOFF_MODELS) {
    read_liberty $model
}
read_verilog $::env(HANDOFF_TOP)
link_design [file rootname [file tail $::env(HANDOFF_TOP)]]

# ============================================================================
# Instance of the block
# ============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set inst   [lindex [$block getInsts] 0]
set master [$inst getMaster]
if {[llength [$block getInsts]] != 1 || ![$master isBlock]} {
    utl::error FLW 951 "the wrapper holds no single block instance"
}

set connected 0
set signals 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    if {[$iterm getNet] ne "NULL"} {
        incr connected
    }
}
if {$connected != $signals} {
    utl::error FLW 952 "[expr {$signals - $connected}] block pins left open in the wrapper"
}

set cells {}
foreach model $::env(HANDOFF_MODELS) {
    set library [get_name [lindex [get_libs [file rootname [file tail $model]]] 0]]
    lappend cells $library/[get_name [get_lib_cells $library/[$master getName]]]
}
puts [format "pass  %s %.3f x %.3f um with %d of %d signal pins connected; Liberty cells %s" \
    [$master getName] [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}] \
    $connected $signals [join $cells " "]]
