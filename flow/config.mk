# ============================================================================
# config.mk
# ORFS settings of mullein_dmc, by stage
# ============================================================================

export DESIGN_NAME     = mullein_dmc
export PLATFORM        = asap7

# ============================================================================
# Design
# ============================================================================

export VERILOG_FILES   = rtl/dmc_pkg.sv $(filter-out rtl/dmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE        = constraints/flow.sdc
export FLOW_SDC        = constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT first gives the flops and clock buffers
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock metrics take minutes a stage at this size; make report-timing
# gives the figures that are used
export SKIP_REPORT_METRICS   = 1

# The platform estimates clock wires at 51 ohm/um, almost three times M5
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock full and half adder map gives slow carry chains at SS
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Scoreboards and timing tables are flip-flop arrays by design, far above
# the check's default of 4,096 bits
export SYNTH_MEMORY_MAX_BITS  = 65536

# ============================================================================
# Floorplan
# ============================================================================

# The outline is the one fixed at RTL freeze from the synthesized area at 54%
# utilization, 2:1 with margins of 2.16 um east and west and 1.08 um north
# and south. It is given outright, because a new synthesis sized it afresh.
export DIE_AREA               = 0 0 233.25 116.63
export CORE_AREA              = 2.16 1.08 231.07 115.29

export PRE_FLOORPLAN_TCL      = flow/scan_swap.tcl
export FOOTPRINT_TCL          = flow/pins.tcl
export MACRO_PLACEMENT_TCL    = flow/macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export PDN_TCL                = flow/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/place_io.tcl
export PLACE_DENSITY_LB_ADDON        = 0.20
export POST_DETAIL_PLACE_TCL         = flow/post_place.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = flow/pre_cts.tcl

# Clusters of at most 16 registers within 30 um, of 4 clock gates within
# 20 um, and a buffer every 30 um of the H-tree keep each net of the tree
# under the 45 ps clock transition at SS. The tree's double-spaced rule on
# its root nets, which are held to M6 and M7, left global routing with
# overflow that 90 iterations did not remove; without it there was none.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
                                -distance_between_buffers 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Repair after the tree works on the worst 30% of the failing endpoints; at
# 100% it took 75 minutes for the last few picoseconds of TNS
export TNS_END_PERCENT        = 30

# Post-route repair (flow/eco.tcl, flow/eco_swap.tcl): threshold swaps on the
# routed database keep every wire, so their parasitics are exact and a small
# setup margin serves. Drivers of pins over the slew limit are swapped too.
# The swaps may take the worst hold slack at the fast corner down to this
# floor, or to where it already stood if lower (ps).
export ECO_SWAP_MARGIN        = 5
export ECO_SWAP_HOLD_FLOOR    = 5

# Slew after the swaps is held 2 ps under the grade's 75 ps, since the flow's
# fast corner reads other Liberty releases than sign-off's FF
export ECO_SLEW_LIMIT         = 73

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Clock trunks, the nets above the tree's last buffer level, on M6 and M7
export MIN_CLK_ROUTING_LAYER  = M6
export PRE_GLOBAL_ROUTE_TCL   = flow/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL  = flow/post_grt.tcl

