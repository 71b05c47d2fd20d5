# ----------------------------------------------------------------------------
# Makefile.gatesim.mk  Decoder tile netlists in the four-state simulator
# ----------------------------------------------------------------------------

# The four-decoder bench's workload with the tile's synthesized netlist of the
# present RTL (the patch stage's), then its final netlist, in each tile
# instance. Every register starts unknown, so a register that the reset leaves
# unknown and that reaches a port shows here, where a two-state start can hide
# it. The netlists are read where they stand and no stage is run. A missing
# netlist fails the check.
GATESIM_BUILD         ?= $(or $(CHECK_BUILD),build)/check_gatesim_tile
GATESIM_TILE_RESULTS  ?= build/dcmp_decoder/results
GATESIM_SYNTH_NETLIST ?= $(GATESIM_TILE_RESULTS)/1_patch_synth.v
GATESIM_FINAL_NETLIST ?= $(GATESIM_TILE_RESULTS)/6_final.v
GATESIM_THREADS       ?= 4

.PHONY: check-gatesim-tile

check-gatesim-tile:
	GATESIM_THREADS=$(GATESIM_THREADS) bash tools/netlist_simulation.sh $(GATESIM_BUILD) \
	  $(GATESIM_SYNTH_NETLIST) $(GATESIM_FINAL_NETLIST)
