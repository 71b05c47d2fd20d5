# ----------------------------------------------------------------------------
# stages.mk  Inputs of each layout stage of the decoder tile
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = flow/dcmp_decoder/config.mk flow/dcmp_decoder/stages.mk flow/pre_floorplan.tcl flow/outline.tcl \
                   flow/dcmp_decoder/post_floorplan.tcl flow/scan_swap.tcl flow/dcmp_decoder/post_pdn.tcl flow/dcmp_decoder/top_share.tcl \
                   flow/dcmp_decoder/floorplan_geometry.tcl flow/dcmp_decoder/macro_placement.tcl \
                   flow/dcmp_decoder/pin_placement.tcl flow/dcmp_decoder/power_grid.tcl flow/reserved_tracks.tcl \
                   flow/routing_layers.tcl
PLACE_INPUTS     = flow/scan_stitch.tcl flow/dcmp_decoder/pre_resize.tcl flow/buffer_trees.tcl flow/output_flops.tcl flow/pre_legalize.tcl flow/post_detail_place.tcl \
                   flow/report_timing.tcl
FLOORPLAN_CHECK  = scripts/check_tile_floorplan.tcl

# Layout base
#
# The tile is placed from the tag front end's RTL of its closure pass
# (layout_base/), since with the front end's fault-cause repair a new
# placement did not route. The patch stage brings the present RTL into that
# placement (flow/functional_patch.py), and the new registers join the scan
# chain of PATCH_REFERENCE.
LAYOUT_RTL_FILES := $(patsubst rtl/dcmp_tag_frontend.sv,flow/dcmp_decoder/layout_base/dcmp_tag_frontend.sv,$(RTL_FILES))
PATCH_REFERENCE   = u_frontend.chunk_offset[0]$$_DFFE_PP_

# The tile's stages after the placement
CTS_INPUTS       = flow/dcmp_decoder/pre_cts.tcl flow/pre_cts.tcl flow/dcmp_decoder/post_cts.tcl tools/clock_balance.tcl flow/post_cts.tcl flow/hold_census.tcl flow/scan_reorder.tcl
GRT_INPUTS       = flow/pre_global_route.tcl flow/post_global_route.tcl
ROUTE_INPUTS     = flow/dcmp_decoder/pre_detail_route.tcl tools/router_first_nets.tcl flow/pre_legalize.tcl
ECO_INPUTS       = flow/dcmp_decoder/eco.tcl flow/dcmp_decoder/eco_slew.tcl flow/eco_sizing.tcl flow/hold_census.tcl flow/pre_global_route.tcl
ECO_SCRIPT       = flow/dcmp_decoder/eco.tcl
FINAL_INPUTS     = flow/pre_final_report.tcl
ECO_MODES        = func shift

# The tile's drop is analysed with the top's feed, not at the chip's bumps
SUPPLY_DROP_SCRIPT =

# Skew over every register and SRAM clock pin of the tile, within its 30 ps
# share of the 60 ps
SKEW_SDC         = constraints/dcmp_decoder/flow.sdc
SKEW_CLOCKS      = core_clk
SKEW_LIMIT_PS    = 30
