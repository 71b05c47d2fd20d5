# ----------------------------------------------------------------------------
# config.mk  Layout settings of chameleon_dcmp by flow stage
# ----------------------------------------------------------------------------

# The hooks find the team's scripts through DESIGN_FLOW_DIR
export DESIGN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT            := $(abspath $(DESIGN_FLOW_DIR)/..)

# Design
export DESIGN_NAME      = chameleon_dcmp
export DESIGN_NICKNAME  = chameleon_dcmp
export PLATFORM         = asap7
export SDC_FILE         = $(DESIGN_ROOT)/constraints/flow.sdc

# Libraries, low threshold first so that flops and clock buffers are LVT.
# Every stage times the slow and the fast corner, the macros' typical views in
# both.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform sets DONT_USE_CELLS itself, so the flow passes this list on
# make's command line. DFFHQx4 has no scan twin, and sequential cells stay LVT.
# The weak xp cells stay barred except the HB delay buffers, which give hold
# repair more delay a cell than the smallest buffer.
FLOW_DONT_USE_CELLS     = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* SDFL* ICG* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
# Outline of the frozen RTL, derived in the plan's floorplan section
export CORE_AREA             = 2.160 2.160 455.490 285.660
export DIE_AREA              = 0 0 457.650 287.820
export PRE_FLOORPLAN_TCL     = $(DESIGN_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(DESIGN_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS        = $(DESIGN_FLOW_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL   = $(DESIGN_FLOW_DIR)/macro_placement.tcl
export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0
# Keep-out around the macros by flow/macro_placement.tcl alone
export MACRO_PLACE_HALO      = 0 0
export PDN_TCL               = $(DESIGN_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL          = $(DESIGN_FLOW_DIR)/reserved_tracks.tcl
export FASTROUTE_TCL         = $(DESIGN_FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Placement, scan chains stitched after the first global placement
export PLACE_DENSITY         = 0.50
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(DESIGN_FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL  = $(DESIGN_FLOW_DIR)/pre_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/post_detail_place.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(DESIGN_FLOW_DIR)/pre_legalize.tcl
export PRE_FINAL_REPORT_TCL  = $(DESIGN_FLOW_DIR)/pre_final_report.tcl

# The final report's own drop analysis is left out for flow/supply_drop.tcl,
# which feeds the grid at the chip's bumps
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
export SKIP_REPORT_METRICS   = 1

# Clock tree
#
# Each SRAM clock pin gets a buffer of its own before the tree, so that the
# tree builder balances it with the registers. Timing repair waits until the
# constraints are read again with the tree built, since the port budgets
# count from the mean arrival.
export PRE_CTS_TCL            = $(DESIGN_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(DESIGN_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 50
# The setup repair after the tree stops at the first slack that it can't buy
# back in area, and with no margin it stopped at -3.0 ps. Aiming 10 ps above
# zero leaves each stage met where the repair falls short of its aim.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# Scan, synchronizer stages stay plain flops. The core reset's stages beside
# each unit take the synchronized reset and are bypassed in scan mode, so
# they are scanned like any other flop.
export SCAN_PLAIN_INSTANCES  = u_core_reset.sync_q* u_fabric_reset.sync_q*
