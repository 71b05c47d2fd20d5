# ----------------------------------------------------------------------------
# stages.mk  Inputs of each layout stage of the four-decoder top
# ----------------------------------------------------------------------------

# The tile's abstract shapes the floorplan, its netlist the chains, and its
# fast model the placement's hold figures
TILE_NETLIST ?= build/dcmp_decoder/results/1_synth.v
export CHECK_TILE_NETLIST = $(abspath $(TILE_NETLIST))

FLOORPLAN_INPUTS = flow/chameleon_dcmp4/config.mk flow/chameleon_dcmp4/stages.mk flow/chameleon_dcmp4/pre_floorplan.tcl \
                   flow/chameleon_dcmp4/outline.tcl flow/chameleon_dcmp4/level_area.tcl \
                   flow/chameleon_dcmp4/post_floorplan.tcl flow/scan_swap.tcl flow/chameleon_dcmp4/regions.tcl \
                   flow/chameleon_dcmp4/floorplan_geometry.tcl flow/floorplan_geometry.tcl \
                   flow/chameleon_dcmp4/macro_placement.tcl flow/chameleon_dcmp4/pin_placement.tcl \
                   flow/chameleon_dcmp4/power_grid.tcl flow/chameleon_dcmp4/post_pdn.tcl flow/reserved_tracks.tcl \
                   flow/routing_layers.tcl $(TILE_VIEWS)/dcmp_decoder.lef
PLACE_INPUTS     = flow/chameleon_dcmp4/scan_stitch.tcl flow/chameleon_dcmp4/pre_resize.tcl \
                   flow/chameleon_dcmp4/reset_stages.tcl flow/chameleon_dcmp4/pass_through_repeaters.tcl flow/chameleon_dcmp4/broadcast_repeaters.tcl flow/chameleon_dcmp4/output_registers.tcl \
                   flow/buffer_trees.tcl flow/capture_flops.tcl flow/pre_legalize.tcl flow/chameleon_dcmp4/pre_detail_place.tcl \
                   flow/post_detail_place.tcl \
                   flow/report_timing.tcl $(TILE_VIEWS)/dcmp_decoder_fast.lib $(TILE_NETLIST)
CTS_INPUTS       = flow/chameleon_dcmp4/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/hold_census.tcl
GRT_INPUTS       = flow/chameleon_dcmp4/pre_global_route.tcl flow/post_global_route.tcl
ROUTE_INPUTS     = flow/chameleon_dcmp4/pre_detail_route.tcl tools/router_first_nets.tcl flow/pre_legalize.tcl
ECO_INPUTS       = flow/chameleon_dcmp4/eco.tcl flow/chameleon_dcmp4/detour_repeaters.tcl flow/eco_sizing.tcl flow/hold_census.tcl flow/chameleon_dcmp4/pre_global_route.tcl

# The final stage merges the tile's GDS, so its content keys the stage
TILE_GDS        ?= build/dcmp_decoder/results/6_final.gds
FINAL_INPUTS     = flow/pre_final_report.tcl flow/supply_drop.tcl $(wildcard $(TILE_GDS))
