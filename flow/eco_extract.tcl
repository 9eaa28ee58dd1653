# ============================================================================
# eco_extract.tcl
# Extraction of the routed database for the post-route repair
# ============================================================================

# Run by make final before flow/eco.tcl, in a session of its own that writes
# no database: extract_parasitics rewrites the wires in the session, and a
# database written after it has lost the router's patches, so flow/eco.tcl,
# which keeps every wire that it does not reroute, reads this SPEF instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source [file join [file dirname [info script]] vt_swap.tcl]
extract_routed $::env(OBJECTS_DIR)/6_eco_input.spef
