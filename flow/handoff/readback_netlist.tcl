# ============================================================================
# readback_netlist.tcl
# Final netlist linked against the platform's cells
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design mullein_dmc

set block    [ord::get_db_block]
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {VDD VSS}} {
        lappend supplies [$bterm getName]
    }
}
puts [format "pass  %d instances, %d nets, %d ports linked; supply ports: %s" \
    [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] \
    [expr {[llength $supplies] ? [join [lsort $supplies] " "] : "none"}]]
