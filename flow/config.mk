# ----------------------------------------------------------------------------
# config.mk    Flow settings of lle and lle_1lane, by stage
# ----------------------------------------------------------------------------
# LLE_ROOT, LLE_BUILD and LLE_LEVEL come from the project's Makefile.
LLE_LEVEL             ?= lle
export DESIGN_NAME     = $(LLE_LEVEL)
export DESIGN_NICKNAME = $(LLE_LEVEL)
export PLATFORM        = ihp-sg13g2

export LLE_TECH_DIR      = $(LLE_BUILD)/tech
export LLE_FLOORPLAN_DIR = $(LLE_BUILD)/floorplan
export LLE_FLOW_SDC      = $(LLE_ROOT)/constraints/lle_flow.sdc
export LLE_SCAN_REPORT   = $(LLE_BUILD)/place/scan_chains.txt

include $(LLE_TECH_DIR)/tech.mk
include $(LLE_FLOORPLAN_DIR)/floorplan.mk

# ============================================================================
# Views and corners
# ============================================================================
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS)
export ADDITIONAL_GDS  = $(TECH_MACRO_GDS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(TECH_SLOW_LIB_FILES)
export FAST_LIB_FILES  = $(TECH_FAST_LIB_FILES)
export LIB_FILES       = $(TECH_SLOW_LIB_FILES)

# Extracted wires are timed with the kit's nominal rules and the capacitance
# spread by that of the kit's other rule sets, 12% up for max RC at the slow
# corner and 12% down for min RC at the fast corner; resistance stays
# nominal. Stage reports, views and checks take these factors.
export LLE_CAPACITANCE_SLOW = 1.12
export LLE_CAPACITANCE_FAST = 0.88

# ============================================================================
# Synthesis
# ============================================================================
# The netlist is synthesized ahead of the flow and laid into its results.
export VERILOG_FILES = $(LLE_BUILD)/synth/$(LLE_LEVEL).v
export SDC_FILE      = $(LLE_FLOW_SDC)

# ============================================================================
# Floorplan
# ============================================================================
export POST_FLOORPLAN_TCL  = $(LLE_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(LLE_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LLE_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = $(LLE_ROOT)/flow/rows.tcl
export PDN_TCL             = $(LLE_ROOT)/flow/pdn.tcl
export MAKE_TRACKS         = $(LLE_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL       = $(LLE_ROOT)/flow/fastroute.tcl
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2

# Wire parasitics fitted to extraction of the last routed layout. The
# flow's scripts read LAYER_PARASITICS_FILE; SET_RC_TCL names the same file
# for readers of the documented variable.
export LAYER_PARASITICS_FILE = $(TECH_RC_TCL)
export SET_RC_TCL            = $(TECH_RC_TCL)

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LLE_ROOT)/flow/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The Liberty fanout limit of 8 binds the tree's leaves as well. From the
# north-centre entry the farthest register lies 3.5 mm away, so the tree is
# built from buf_8 and buf_16 with 300 um between its cells, and its trunks
# are routed on Metal4 and Metal5.
# The flags are written out because CTS_ARGS replaces the single settings.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                -distance_between_buffers 300 -buf_list {$(TECH_CLOCK_BUFFERS)} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL            = $(LLE_ROOT)/flow/clock_layers.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LLE_ROOT)/flow/post_cts.tcl

# SRAM inputs need about 0.85 ns of hold at the slow corner
export HOLD_SLACK_MARGIN = 0.1

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill without decap cells, which break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
