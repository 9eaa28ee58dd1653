# ============================================================================
# pre_route.tcl
# Routing layers of signals and clock trunks
# ============================================================================

# Nets of the tree above its last buffer level are trunks and stay on M6 and
# M7; the leaf nets route with the signals. Signals keep M2 to M7. Held to M2-M5 (run r09), the global router kept 249
# of 250 trunk nets on M6 and M7, but it then put stacked vias on the two
# clock port nets, whose pins are on M7, left them without guides, and
# detailed routing refused the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's adjustment is set with the floorplan and not kept in the
# database, so global routing would otherwise run at none
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The global router drops a whole trunk net below M6 once one of its edges
# finds no free M6 or M7 track, and the 25% adjustment leaves one track or
# none in the gcells beside each strap pair. M6 and M7 carry few signals (15%
# and 2% of their capacity in the global routing of r10), so they keep all
# their tracks.
set_global_routing_layer_adjustment M6-M7 0

# The database's SDC was written before the flow's own was changed, so the
# flow's constraints are read again; read_sdc adds to what is loaded
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The repair after global routing aims 20% under the slew and capacitance
# limits: in r07 it left 1,109 pins over 75 ps at SS once the routed wires
# were extracted. Set here and not in the configuration, since at placement
# the margin filled the SRAM keep-outs (22%) and took placed utilization to
# 70.1% in CI's quick placement.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# The setup margin of the repair after the tree holds here too
set ::env(SETUP_SLACK_MARGIN) 30

# Buffer removal by the setup repair undid slew buffers of the repair before it
set ::env(SKIP_BUFFER_REMOVAL) 1
