# ============================================================================
# pdn.tcl
# Power grid: M1 and M2 rails, M5 to M9 mesh, SRAM straps
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps among the signal layers. M6 is twice as dense as M7, which the
# clock trunks need for their vertical runs: M7 at 2.7 um gave 1.90% of
# drop on VSS and at 5.4 um 2.09%, on r10's currents. The M7 offset leaves
# the columns under the clock pins (x = 116.6 and 221.3 um) free for the
# trunks' drop to their root buffers.
#
# The M5 offset sets where the rail-to-M5 via stacks stand against the M3
# tracks. Each stack has an M3 pad 0.090 um wide whose ends are under 36 nm
# long, and the kit holds a gap beside such an edge to 25 nm (M3.S.2)
# where the router keeps 18. At 0.309 um the VSS pads stand 12 nm and the
# VDD pads 24 nm east of an M3 track (tracks at 0.009 + 0.036k um), and the
# nearest track that the router may use beside a pad leaves 30 nm; at the
# platform's 0.300 um the VSS pads left 21 nm, and at 0.321 um the VDD
# pads 18 nm.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.309
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.612

# M8 and M9 carry no signals and are filled as far as the deck's 2 um
# maximum width allows. The M9 pairs repeat every 5 um, VSS centred at
# x = 4.16 + 5k um and VDD 2 um east of it, so every point of the 50 um feed
# grid lands on a strap of its own net. The M8 offset puts a VSS and a VDD
# strap on either side of the feed rows at y = 25 and 75 um.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 0.500 -pitch 5.0 -offset 2.670
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 5.0 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart where the rules want 45, and V8 cuts too
# close for the GDS check, so both connections get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# SRAM grid
# ============================================================================

# Each register file draws about 7 mA a supply (5 mW in r10's sign-off, an
# estimate from its typical-only view) through eleven M4 pin bars a net. Its
# own M5 straps every 1.2 um give each bar five vias, where the core's 5.4 um
# pitch gave one or two. The core's M5 stops at the halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.480 -pitch 1.2 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
