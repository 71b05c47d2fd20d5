# ----------------------------------------------------------------------------
# Makefile.scan.mk  Scan shift and floorplan checks across the levels
# ----------------------------------------------------------------------------

# These checks read the levels' databases where they stand and run no stage,
# so that one level can be judged while another is rebuilt. A missing input
# fails its check. Every input can be pointed elsewhere on make's command
# line.
LEVELS_CHECK_BUILD ?= $(or $(CHECK_BUILD),build)
LEVELS_THREADS     ?= 4
TOP_RESULTS        ?= build/chameleon_dcmp4/results
TILE_RESULTS       ?= build/dcmp_decoder/results

.PHONY: check-scan-top check-floorplan-levels check-tile-abstract

check-scan-top check-floorplan-levels check-tile-abstract: THREADS = $(LEVELS_THREADS)

# Each input present
#   $(1) files
define need_inputs
	@status=0; \
	for input in $(1); do \
	  test -f $$input || { echo "FAIL no input $$input"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain of the four-decoder top
# ----------------------------------------------------------------------------

# The top's final netlist with the tile's final netlist in each tile
# instance. The tile's chains are traced in the tile's database, the top's
# chains through the tiles in the top's, and the shift must bring every
# pattern bit back through each chain after as many flops as the trace
# counts. 8 + 5 x NUM_DECODERS chains.
SCAN_TOP_DB       ?= $(TOP_RESULTS)/6_final.odb
SCAN_TILE_DB      ?= $(TILE_RESULTS)/6_final.odb
SCAN_TOP_OUT      ?= $(LEVELS_CHECK_BUILD)/check_scan_top
SCAN_TOP_DESIGN    = designs/chameleon_dcmp4.json
SCAN_TOP_DECODERS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["DCMP_NUM_DECODERS"])' $(SCAN_TOP_DESIGN))
SCAN_TOP_CHAINS    = $(shell echo $$((8 + 5 * $(SCAN_TOP_DECODERS))))

check-scan-top:
	$(call need_inputs,$(SCAN_TOP_DB) $(SCAN_TILE_DB))
	mkdir -p $(SCAN_TOP_OUT)
	rm -f $(SCAN_TOP_OUT)/chains_* $(SCAN_TOP_OUT)/scan.log
	$(call run_layout_script,scripts/scan_levels.tcl,$(SCAN_TOP_OUT)/chains_tile.log,\
	  DESIGN_ROOT=$(CURDIR) SCAN_LEVEL_DB=$(abspath $(SCAN_TILE_DB)) SCAN_LEVEL_REPORT=$(abspath $(SCAN_TOP_OUT))/chains_tile.rpt \
	  SCAN_LEVEL_LENGTHS=$(abspath $(SCAN_TOP_OUT))/chains_tile.txt) \
	  || { cat $(SCAN_TOP_OUT)/chains_tile.log; echo "0 passed, 1 failed"; exit 1; }
	$(call run_layout_script,scripts/scan_levels.tcl,$(SCAN_TOP_OUT)/chains_top.log,\
	  DESIGN_ROOT=$(CURDIR) SCAN_LEVEL_DB=$(abspath $(SCAN_TOP_DB)) SCAN_LEVEL_REPORT=$(abspath $(SCAN_TOP_OUT))/chains_top.rpt \
	  SCAN_BLOCK_CHAINS=$(abspath $(SCAN_TOP_OUT))/chains_tile.txt) \
	  || { cat $(SCAN_TOP_OUT)/chains_top.log; echo "0 passed, 1 failed"; exit 1; }
	grep -h '^Chains' $(SCAN_TOP_OUT)/chains_tile.log $(SCAN_TOP_OUT)/chains_top.log
	SCAN_LEVEL=chameleon_dcmp4 SCAN_THREADS=$(LEVELS_THREADS) SCAN_DB=$(SCAN_TOP_DB) SCAN_BLOCK_DB=$(SCAN_TILE_DB) \
	  bash tools/scan_check.sh $(SCAN_TOP_OUT)
	tclsh scripts/scan_lengths.tcl $(SCAN_TOP_OUT)/chains_top.rpt $(SCAN_TOP_OUT)/scan.log $(SCAN_TOP_CHAINS)

# ----------------------------------------------------------------------------
# Floorplan and scan targets over every level
# ----------------------------------------------------------------------------

# Each level's own check on its placed database, then the two levels
# together: outline and starting utilization over both, the tile's view
# against its layout, tile rows and orientations, tile pin sides as placed,
# chains and their lengths through both levels, and routing layers. Each
# part runs whatever the others give.
LEVELS_TOP_DB       ?= $(TOP_RESULTS)/3_place.odb
LEVELS_TILE_DB      ?= $(TILE_RESULTS)/3_place.odb
LEVELS_TOP_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys.v
LEVELS_TILE_NETLIST ?= $(TILE_RESULTS)/1_2_yosys.v
LEVELS_OUT          ?= $(LEVELS_CHECK_BUILD)/check_floorplan_levels

check-floorplan-levels:
	$(call need_inputs,$(LEVELS_TOP_DB) $(LEVELS_TOP_NETLIST) $(LEVELS_TILE_DB) $(LEVELS_TILE_NETLIST))
	mkdir -p $(LEVELS_OUT)
	@status=0; \
	$(call run_layout_script,scripts/check_tile_floorplan.tcl,$(LEVELS_OUT)/tile.log,\
	  CHECK_DB=$(abspath $(LEVELS_TILE_DB)) CHECK_NETLIST=$(abspath $(LEVELS_TILE_NETLIST)) \
	  CHECK_CONFIG=$(abspath flow/dcmp_decoder/config.mk) DESIGN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME)) || status=1; \
	echo "Tile dcmp_decoder:"; grep -h '^PASS\|^FAIL\|^OPEN\|^open\|passed\|Error' $(LEVELS_OUT)/tile.log; \
	$(call run_layout_script,scripts/check_chameleon_dcmp4_floorplan.tcl,$(LEVELS_OUT)/top.log,\
	  CHECK_DB=$(abspath $(LEVELS_TOP_DB)) CHECK_NETLIST=$(abspath $(LEVELS_TOP_NETLIST)) \
	  CHECK_TILE_NETLIST=$(abspath $(LEVELS_TILE_NETLIST)) \
	  CHECK_CONFIG=$(abspath flow/chameleon_dcmp4/config.mk) DESIGN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME)) || status=1; \
	echo "Top chameleon_dcmp4:"; grep -h '^PASS\|^FAIL\|^OPEN\|^open\|passed\|Error' $(LEVELS_OUT)/top.log; \
	rm -f $(LEVELS_OUT)/tile_facts.tcl; \
	$(call run_layout_script,scripts/check_levels_floorplan.tcl,$(LEVELS_OUT)/tile_facts.log,\
	  LEVELS_DB=$(abspath $(LEVELS_TILE_DB)) LEVELS_FACTS_OUT=$(abspath $(LEVELS_OUT))/tile_facts.tcl \
	  DESIGN_ROOT=$(CURDIR)) || { cat $(LEVELS_OUT)/tile_facts.log; status=1; }; \
	$(call run_layout_script,scripts/check_levels_floorplan.tcl,$(LEVELS_OUT)/levels.log,\
	  LEVELS_DB=$(abspath $(LEVELS_TOP_DB)) LEVELS_FACTS=$(abspath $(LEVELS_OUT))/tile_facts.tcl \
	  LEVELS_TOP_NETLIST=$(abspath $(LEVELS_TOP_NETLIST)) \
	  LEVELS_TILE_NETLIST=$(abspath $(LEVELS_TILE_NETLIST)) \
	  DESIGN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME)) || status=1; \
	echo "Both levels:"; grep -h '^PASS\|^FAIL\|^OPEN\|passed\|Error' $(LEVELS_OUT)/levels.log; \
	[ $$status -eq 0 ] || echo "Floorplan targets over the levels failed (logs in $(LEVELS_OUT))"; \
	exit $$status

# ----------------------------------------------------------------------------
# Reserved and shared tracks in the tile's abstract
# ----------------------------------------------------------------------------

# The tile's LEF against the kit's M6 and M7 grid in R0 and MX, and the
# share rule of the tile's layout settings
TILE_ABSTRACT        ?= build/dcmp_decoder/views/dcmp_decoder.lef
TILE_ABSTRACT_CONFIG ?= flow/dcmp_decoder/config.mk
TILE_ABSTRACT_OUT    ?= $(LEVELS_CHECK_BUILD)/check_tile_abstract

check-tile-abstract:
	$(call need_inputs,$(TILE_ABSTRACT) $(TILE_ABSTRACT_CONFIG))
	mkdir -p $(TILE_ABSTRACT_OUT)
	$(call run_layout_script,scripts/abstract_tracks.tcl,$(TILE_ABSTRACT_OUT)/abstract_tracks.log,\
	  ABSTRACT_LEF=$(abspath $(TILE_ABSTRACT)) \
	  ABSTRACT_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  ABSTRACT_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
	  ABSTRACT_CONFIG=$(abspath $(TILE_ABSTRACT_CONFIG)) ABSTRACT_REPORT=$(abspath $(TILE_ABSTRACT_OUT))/abstract_tracks.rpt) \
	  || { cat $(TILE_ABSTRACT_OUT)/abstract_tracks.rpt 2>/dev/null || cat $(TILE_ABSTRACT_OUT)/abstract_tracks.log; exit 1; }
	cat $(TILE_ABSTRACT_OUT)/abstract_tracks.rpt
