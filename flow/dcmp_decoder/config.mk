# ----------------------------------------------------------------------------
# config.mk  Layout settings of the decoder tile by flow stage
# ----------------------------------------------------------------------------

# Threads of every stage, in CI and in a release run alike, since the placer
# and the router give other results at another count
FLOW_THREADS            = 4

# Shared hooks through DESIGN_FLOW_DIR, the tile's own through LEVEL_FLOW_DIR
export LEVEL_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_FLOW_DIR := $(abspath $(LEVEL_FLOW_DIR)/..)
DESIGN_ROOT            := $(abspath $(DESIGN_FLOW_DIR)/..)

# Design
export DESIGN_NAME      = dcmp_decoder
export DESIGN_NICKNAME  = dcmp_decoder
export PLATFORM         = asap7
export SDC_FILE         = $(DESIGN_ROOT)/constraints/dcmp_decoder/flow.sdc

# Libraries as in the flat block: low threshold first, both corners in every
# stage, the macros' typical views in both
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Barred cells, as in the flat block
FLOW_DONT_USE_CELLS     = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* SDFL* ICG* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
#
# The die is 972 x 0.256 um wide and 0.032 + 2,750 x 0.064 um high, so that
# the M6 grid is symmetric about the tile's centre: a copy in MX keeps every
# reserved track (index 3 modulo 4) on the block's grid. The core holds
# 4,568 sites in 640 rows. Its south edge, on which the SRAMs stand, is
# 2.16 um up, a whole number of rows and of M4 pitches, since the SRAMs' M4
# pins are on their own 0.048 um grid: with the core at 1.08 um every SRAM
# pin lay half a pitch off the M4 tracks, and the router found no access
# point on any of the 4,705.
#
# The die is 13.824 um (a whole number of sites and of eight-track periods)
# wider than the plan's 235 um, all in the east engine channel. At 235 um a
# change of 192 cells in the RTL took the global route from 39 tracks over
# the adjusted capacity to 20,888, and at 241.9 um it ended at 30,551.
export DIE_AREA              = 0 0 248.832 176.032
export CORE_AREA             = 1.080 2.160 247.752 174.960
export PRE_FLOORPLAN_TCL     = $(DESIGN_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(LEVEL_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS        = $(LEVEL_FLOW_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL   = $(LEVEL_FLOW_DIR)/macro_placement.tcl

# West and east pins on M6. A tile on a multiple of 0.256 um keeps the
# reserved tracks in R0 and MX, but no height keeps the M4 grid too: in MX
# each M4 pin centre lands half an M4 pitch off the top's tracks, and the
# top's router found no access point on any pin of a mirrored tile. The M6
# grid is symmetric about the tile's centre, so M6 pins stand on the top's
# tracks in both orientations. The pin placer keeps them off the reserved
# tracks and the top's tracks, which are obstructed.
export IO_PLACER_H           = M6

export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0

# The placer's density halo around each macro. The platform's 10 um would
# take most of the 20 and 24 um channels, whose cells then crowd their middle.
export MACRO_PLACE_HALO      = 4 4
export PDN_TCL               = $(LEVEL_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL          = $(LEVEL_FLOW_DIR)/post_pdn.tcl
export FASTROUTE_TCL         = $(DESIGN_FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# M6 and M7 shared with the top: the tracks whose index in the kit's grid is
# 0 modulo 8 are the top's (344 M6 tracks over the tile), the reserved ones
# (3 modulo 4) the chip's, and the others the tile's (1,719 M6 tracks). A
# band of 432 M6 tracks across the tile's middle took both layers from the
# middle of every bank's pin edge, and one track in four left the tile too
# few M6 tracks over its columns.
export TOP_SHARE_RESIDUES    = 0

# The tile's supply pins are its M8 straps, below the top's M9
export SUPPLY_PIN_LAYERS     = M8

# Placement, scan chains stitched after the first global placement
export PLACE_DENSITY         = 0.65
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(LEVEL_FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL  = $(DESIGN_FLOW_DIR)/pre_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/post_detail_place.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(LEVEL_FLOW_DIR)/pre_detail_route.tcl
export PRE_FINAL_REPORT_TCL  = $(DESIGN_FLOW_DIR)/pre_final_report.tcl
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
export SKIP_REPORT_METRICS   = 1

# Clock tree: the tile's own region drivers and gate places before the
# builder, and its balance on global routes after it (pre_cts.tcl and
# post_cts.tcl here, each around the shared hook of the same name)
export PRE_CTS_TCL            = $(LEVEL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LEVEL_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# Scan: five chains on scan_in[4:0], one clock. The tile has no
# synchronizer; its reset stages take the synchronized reset and are bypassed
# in scan mode, so they are scanned like any other flop, as in the flat block.
export SCAN_CHAIN_PORTS      = core_clk {0 4}
export SCAN_PLAIN_INSTANCES  =
