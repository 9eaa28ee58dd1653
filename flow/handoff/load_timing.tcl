# ============================================================================
# load_timing.tcl
# The hand-off netlist and SPEF at SS with one mode's SDC
# ============================================================================

# Sourced by readback_timing.tcl and standalone_sdc.tcl, each run from the
# hand-off folder, so that the SDC finds what it sources as the SoC will.
# HANDOFF_LIBRARIES names the SS Liberty files.

proc load_handoff_timing {sdc} {
    foreach library $::env(HANDOFF_LIBRARIES) {
        read_liberty $library
    }
    read_verilog mullein_dmc.v
    link_design mullein_dmc
    read_spef mullein_dmc.spef
    set ::clock_tree_built 1
    # At the top level, where the SDC would stand in a script of its own
    uplevel #0 [list read_sdc $sdc]
}
