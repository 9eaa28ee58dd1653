# ============================================================================
# readback_timing.tcl
# Netlist, SPEF and one mode's SDC timed at SS
# ============================================================================

# Run from the hand-off folder, so that each SDC finds what it sources as the
# SoC will

source [file join [file dirname [info script]] load_timing.tcl]
load_handoff_timing $::env(HANDOFF_SDC)

# ============================================================================
# Annotation and slack
# ============================================================================

# The drivers that the SPEF leaves out must have no load, as the tree's
# dummy loads and unused SRAM outputs have none
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr unannotated
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    puts "FAIL  [llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
    exit 1
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_tns -digits 2

if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "budget reference $key"
    }
}
puts [format "pass  read at SS, %d unannotated drivers all without load, setup %.2f ps, hold %.2f ps" \
    $unannotated [worst_slack -max] [worst_slack -min]]
