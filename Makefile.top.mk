# ----------------------------------------------------------------------------
# Makefile.top.mk  Targets of the four-decoder top beyond the shared stages
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),chameleon_dcmp4)

.PHONY: track-use top-pictures check-rules check-skew check-skew-final picture

TOP_GRT_DB = $(FLOW_RESULTS)/5_1_grt.odb
TOP_GUIDES = $(FLOW_RESULTS)/route.guide

# Wires across the west and the east tile pair against the free tracks
track-use: $(STAMPS)/grt.$(GRT_KEY)
	$(call run_layout_script,scripts/track_use.tcl,$(FLOW_REPORTS)/track_use.log,\
	  TRACK_DB=$(abspath $(TOP_GRT_DB)) TRACK_GUIDES=$(abspath $(TOP_GUIDES)) \
	  TRACK_REPORT=$(abspath $(FLOW_REPORTS))/track_use.rpt DESIGN_ROOT=$(CURDIR)) \
	  || { cat $(FLOW_REPORTS)/track_use.log; exit 1; }
	cat $(FLOW_REPORTS)/track_use.rpt

# Pictures: the track use of the global route's guides, and the placed
# cells with their density by the shared rule of level-pictures
top-pictures: doc/chameleon_dcmp4_track_use.png doc/chameleon_dcmp4_placement.png

doc/chameleon_dcmp4_track_use.png: $(STAMPS)/grt.$(GRT_KEY) scripts/congestion_map.tcl
	$(call run_layout_script,scripts/congestion_map.tcl,$(FLOW_REPORTS)/congestion_map.log,\
	  MAP_DB=$(abspath $(TOP_GRT_DB)) MAP_GUIDES=$(abspath $(TOP_GUIDES)) \
	  MAP_FILE=$(abspath $@) MAP_WIDTH=800 MAP_BIN_UM=4) \
	  || { cat $(FLOW_REPORTS)/congestion_map.log; exit 1; }
	grep '^Congestion map' $(FLOW_REPORTS)/congestion_map.log
	ls -l $@

# The shared targets below are the flat block's: the skew and rule scripts
# know neither the tiles nor the top's constraints, the pictures are the
# README's, and the repair's far-load step stops on the top's dont_touch
# repeaters. At this level they are replaced, and make reports the overriding
# recipes.

# Repair on the routed database, by the top's copy of the shared script: it
# leaves the loads on the dont_touch pass-through repeaters to their wires,
# where the shared one stops on them
$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(STAMPS)/final.*
	$(ORFS) run RUN_SCRIPT=$(abspath flow/chameleon_dcmp4/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call stage_timing,5_route,$(if $(ECO_HOLD_MARGIN),eco_rounds,eco),func shift scan_enable)
	$(if $(ECO_HOLD_MARGIN),$(call eco_hold_round,func shift scan_enable))
	touch $@

# Rule report of the routed top with its tiles by their abstract: reserved
# tracks, padding and the clock trunk's layers
check-rules: $(STAMPS)/eco.$(ECO_KEY)
	$(call run_layout_script,scripts/check_chameleon_dcmp4_rules.tcl,$(FLOW_REPORTS)/rule_report.log,\
	  CHECK_DB=$(abspath $(FLOW_RESULTS))/5_route.odb CHECK_REPORT=$(abspath $(FLOW_REPORTS))/rule_report.rpt \
	  DESIGN_ROOT=$(CURDIR)) \
	  || { cat $(FLOW_REPORTS)/rule_report.log; exit 1; }
	cat $(FLOW_REPORTS)/rule_report.rpt

# Skew of the top's registers, reorder banks and the tiles' insertion points,
# in a session of its own for each corner
#   $(1) database  $(2) parasitics  $(3) report name
define top_clock_skew
	status=0; \
	for corner in slow fast; do \
	  rm -f $(FLOW_REPORTS)/$(3)_$$corner.rpt; \
	  $(call run_layout_script,scripts/check_chameleon_dcmp4_skew.tcl,$(FLOW_REPORTS)/$(3)_$$corner.log,\
	    CHECK_DB=$(abspath $(1)) CHECK_SPEF=$(abspath $(2)) CHECK_CORNER=$$corner \
	    CHECK_TILE_VIEWS=$(abspath $(TILE_VIEWS)) CHECK_REPORT=$(abspath $(FLOW_REPORTS))/$(3)_$$corner.rpt \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	    || status=1; \
	  cat $(FLOW_REPORTS)/$(3)_$$corner.rpt 2>/dev/null || cat $(FLOW_REPORTS)/$(3)_$$corner.log; \
	done; \
	exit $$status
endef

check-skew: $(STAMPS)/eco.$(ECO_KEY)
	$(call top_clock_skew,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_route.spef,clock_skew)

check-skew-final: $(STAMPS)/final.$(FINAL_KEY)
	$(call top_clock_skew,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,clock_skew_final)

# Picture of the routed top with its tiles' outlines, cut to 64 colours to
# stay under 300 kB
picture: doc/chameleon_dcmp4_layout.png

doc/chameleon_dcmp4_layout.png: $(STAMPS)/final.$(FINAL_KEY) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_WIDTH=1200 \
	  PICTURE_EXTRA_LEFS="$(abspath $(TILE_VIEWS))/dcmp_decoder.lef" PICTURE_ROUTED=1 \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(FLOW_REPORTS)/layout_picture.log 2>&1 || { cat $(FLOW_REPORTS)/layout_picture.log; exit 1; }
	$(IMAGE_CONVERT) $@ -dither None -colors 64 $@
	ls -l $@

doc/layout.png doc/placement.png:
	@echo "$@ is the flat block's picture, left as it is at LEVEL=$(LEVEL)"

endif
