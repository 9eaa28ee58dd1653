# ============================================================================
# port_slacks.tcl
# Worst slack at each port, flat or from the model
# ============================================================================

# With HANDOFF_MODEL set, the block is read as its Liberty model inside the
# wrapper HANDOFF_TOP; otherwise as the netlist with its SPEF at SS

if {[info exists ::env(HANDOFF_MODEL)]} {
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_TOP)
    link_design [file rootname [file tail $::env(HANDOFF_TOP)]]
} else {
    foreach library $::env(HANDOFF_LIBRARIES) {
        read_liberty $library
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design mullein_dmc
    read_spef $::env(HANDOFF_SPEF)
}
read_sdc $::env(HANDOFF_SDC)

# ============================================================================
# Slack table
# ============================================================================

# Ports held by case analysis start no path
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
        lappend inputs [get_full_name $port]
    }
}
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}

# Each port's slack is the worst of the paths that start or end there, so
# one timing update serves every port
set out [open $::env(HANDOFF_SLACKS) w]
foreach {ports kinds} [list $inputs {setup max hold min} $outputs {output_setup max output_hold min}] {
    foreach port [lsort -dictionary $ports] {
        foreach {kind delay} $kinds {
            foreach transition {rise fall} {
                set slack [get_property [get_ports $port] slack_${delay}_$transition]
                if {$slack ne "INF" && abs($slack) < 1e6} {
                    puts $out [format "%-20s %-13s %-4s %9.2f" $port $kind $transition $slack]
                }
            }
        }
    }
}
close $out
