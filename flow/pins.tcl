# ============================================================================
# pins.tcl
# North and east pins placed with the floorplan
# ============================================================================

# The south and scan pins follow the logic that they serve, so they are placed
# once the first global placement has found it.

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set width  [expr {[[$block getDieArea] xMax] / $micron}]
set height [expr {[[$block getDieArea] yMax] / $micron}]
set centre [expr {$width / 2}]
set middle [expr {$height / 2}]

# ============================================================================
# Clocks
# ============================================================================

# Each clock enters on M7 with its root buffer below it, so that no trunk wire
# falls below M6. The pin is one M7 track wide (0.032 um, on the track):
# the kit allows an M7 shape across its direction only an odd multiple of
# the minimum width (rule M7.W.3), and the technology LEF's width table only
# 0.032, 0.16, 0.288, 0.416 and 0.544 um
place_pin -pin_name clk_core -layer M7 -location [list $centre $height] \
    -pin_size {0.032 0.320} -force_to_die_boundary
place_pin -pin_name clk_safe -layer M7 -location [list [expr {$width - 12.0}] $height] \
    -pin_size {0.032 0.320} -force_to_die_boundary

# ============================================================================
# Resets and test controls
# ============================================================================

place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$centre + 1.92}] $height] \
    -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name scan_en    -layer M5 -location [list [expr {$centre + 2.88}] $height] \
    -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name test_mode  -layer M5 -location [list [expr {$centre + 3.84}] $height] \
    -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name rst_safe_n -layer M5 -location [list [expr {$width - 9.60}] $height] \
    -pin_size {0.024 0.240} -force_to_die_boundary

# ============================================================================
# Faults
# ============================================================================

place_pin -pin_name fault_parity    -layer M4 -location [list $width [expr {$middle + 1.92}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name fault_residue   -layer M4 -location [list $width [expr {$middle + 0.96}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name fault_illegal   -layer M4 -location [list $width $middle] \
    -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name fault_config    -layer M4 -location [list $width [expr {$middle - 0.96}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name fault_handshake -layer M4 -location [list $width [expr {$middle - 1.92}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
