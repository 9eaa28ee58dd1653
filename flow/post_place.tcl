# ============================================================================
# post_place.tcl
# Supply connections of the cells that placement added
# ============================================================================

global_connect
