# ============================================================================
# netlist.tcl
# Final netlists with and without supply pins
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The Liberty views tell logic cells from physical-only ones
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The plain netlist leaves out taps, fillers and decaps, as the flow's own
# does. The powered one keeps every cell, because LVS at the top counts them.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_POWERED)
