# ----------------------------------------------------------------------------
# config.mk  Layout settings of chameleon_dcmp4 by flow stage
# ----------------------------------------------------------------------------

# Shared hooks through DESIGN_FLOW_DIR, the top's own through LEVEL_FLOW_DIR
export LEVEL_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_FLOW_DIR := $(abspath $(LEVEL_FLOW_DIR)/..)
DESIGN_ROOT            := $(abspath $(DESIGN_FLOW_DIR)/..)

# Design
export DESIGN_NAME      = chameleon_dcmp
export DESIGN_NICKNAME  = chameleon_dcmp4
export PLATFORM         = asap7
export SDC_FILE         = $(DESIGN_ROOT)/constraints/chameleon_dcmp4/flow.sdc

# Views and layout of the decoder tile, from its own build
export TILE_VIEWS      ?= $(DESIGN_ROOT)/build/dcmp_decoder/views
export TILE_NETLIST    ?= $(DESIGN_ROOT)/build/dcmp_decoder/results/1_synth.v
export TILE_GDS        ?= $(DESIGN_ROOT)/build/dcmp_decoder/results/6_final.gds

# Libraries, low threshold first so that flops and clock buffers are LVT.
# Every stage times the slow and the fast corner, the reorder buffer's banks
# by their typical view in both, the tiles by their own view of each corner.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_VIEWS)/dcmp_decoder_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_VIEWS)/dcmp_decoder_fast.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/dcmp_decoder.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# As for the flat block: the platform sets DONT_USE_CELLS itself, so the flow
# passes this list on make's command line.
FLOW_DONT_USE_CELLS     = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* SDFL* ICG* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
#
# Every level's cells and SRAMs take 142,699 um2 by their LEF sizes (the
# top's 7,872 and 11,236, each tile's 6,998 and 23,900), so 61% asks for a
# core of 233,933 um2, about 612 x 382 um at 1.6:1. The tiles are 13.824 um
# wider than planned, and the top's global route needs a middle column of
# 27.6 um (with 12.3 um it ended 855 gcell edges short of tracks at the west
# tiles' east edges), so the core is 11,720 sites (632.88 um) by 1,430 rows
# (386.1 um), 1.639:1 and about 58.4%. The tiles' places on the reserved-track
# grid follow in floorplan_geometry.tcl.
export CORE_AREA             = 2.160 2.160 635.040 388.260
export DIE_AREA              = 0 0 637.224 390.420
export PRE_FLOORPLAN_TCL     = $(LEVEL_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(LEVEL_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS        = $(LEVEL_FLOW_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL   = $(LEVEL_FLOW_DIR)/macro_placement.tcl
export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0
export PDN_TCL               = $(LEVEL_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL          = $(LEVEL_FLOW_DIR)/post_pdn.tcl
export FASTROUTE_TCL         = $(DESIGN_FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Placement, scan chains stitched after the first global placement
export PLACE_DENSITY         = 0.50
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(LEVEL_FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL  = $(LEVEL_FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/post_detail_place.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(LEVEL_FLOW_DIR)/pre_detail_route.tcl
export PRE_FINAL_REPORT_TCL  = $(DESIGN_FLOW_DIR)/pre_final_report.tcl

export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
export SKIP_REPORT_METRICS   = 1

# Clock tree
#
# As in the flat block, each reorder bank's clock pin gets a buffer of its own
# before the tree and the constraints are read again once it is built. The
# tiles' clock pins are sinks of the tree with the insertion delay of their
# models. The shared repair after the tree reorders the top's own chains.
export PRE_CTS_TCL            = $(LEVEL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(DESIGN_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
# The plan gives the top 30 ps between its registers and the tiles'
# insertion points, which the tree builder counts among its sinks. With the
# flat block's limit of 50 ps and a model of 240 to 260 ps of insertion, it
# left the east tiles 26 ps after the west ones and 37 ps from the earliest
# register after routing; at 30 ps it delays the register tree by about 55
# ps and brings every tile within 7 ps of the registers.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# Scan, synchronizer stages stay plain flops
export SCAN_PLAIN_INSTANCES  = u_core_reset.sync_q* u_fabric_reset.sync_q*

# Chains of the top: six core and two fabric. Each tile's five chains run
# from scan_in[6 + 5k + j] through the tile to scan_out[6 + 5k + j].
export SCAN_CHAIN_PORTS      = core_clk {0 5} fab_clk {26 27}

# Final GDS: each tile's cell comes from the tile's own GDS, placed four
# times by the DEF in R0 and MX
export ADDITIONAL_GDS        = $(TILE_GDS)
