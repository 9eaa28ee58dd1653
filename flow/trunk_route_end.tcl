# ============================================================================
# trunk_route_end.tcl
# Trunk wires given back after the detailed route
# ============================================================================

# Hook after the detailed route (POST_DETAIL_ROUTE_TCL): the obstructions that
# held the trunk wires of flow/trunk_route.tcl through the stage's detailed
# route are taken off, and each trunk wire is encoded again as it was after
# the trunk pass (release_wires checks its shapes).

source [file join [file dirname [info script]] wires.tcl]

utl::info FLW 983 "[release_wires] trunk wires given back after the detailed route"
