# ============================================================================
# timing_model.tcl
# Liberty timing model of one corner
# ============================================================================

# One corner a session, because with several loaded the fast model takes the
# slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set libraries [dict get [dict create \
    ss $::env(WC_NLDM_LIB_FILES) \
    tt $::env(TC_NLDM_LIB_FILES) \
    ff $::env(BC_NLDM_LIB_FILES)] $corner]

# The register file has a typical view only, so it is read at every corner
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ============================================================================
# Model
# ============================================================================

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
write_timing_model -library_name mullein_dmc_$corner -cell_name mullein_dmc $::env(HANDOFF_LIB)
