# ============================================================================
# place_io.tcl
# South pins and scan chains after the first placement
# ============================================================================

source flow/pins_south.tcl
source flow/scan_stitch.tcl
