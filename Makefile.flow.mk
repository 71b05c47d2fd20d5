# ----------------------------------------------------------------------------
# Makefile.flow.mk  Synthesis, floorplan, placement and routing stages
# ----------------------------------------------------------------------------

# Levels
#
# LEVEL names the design that the stages build: the released flat block
# chameleon_dcmp (the default), the decoder tile dcmp_decoder or the
# four-decoder top chameleon_dcmp4. Each level has its design description,
# layout settings, constraints and build folder. The flat block keeps those
# of the release.
LEVEL ?= chameleon_dcmp

ifeq ($(LEVEL),chameleon_dcmp)
LEVEL_DESIGN      = design.json
LEVEL_CONFIG      = flow/config.mk
LEVEL_CONSTRAINTS = constraints
FLOW_BUILD       ?= build/flow
THREADS          ?= 8
else
LEVEL_DESIGN      = designs/$(LEVEL).json
LEVEL_CONFIG      = flow/$(LEVEL)/config.mk
LEVEL_CONSTRAINTS = constraints/$(LEVEL)
FLOW_BUILD       ?= build/$(LEVEL)
THREADS          ?= $(or $(shell sed -n 's/^FLOW_THREADS *= *//p' $(LEVEL_CONFIG)),4)
endif

ifeq ($(wildcard $(LEVEL_DESIGN)),)
$(error No design description $(LEVEL_DESIGN) for LEVEL $(LEVEL))
endif

# Top, RTL files and decoder count from the design description. A level
# without the define takes the package's default.
comma        = ,
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(LEVEL_DESIGN))
LEVEL_TOP              := $(call design_field,d["top"])
RTL_FILES              := $(call design_field," ".join(d["files"]))
LEVEL_CLOCKS           := $(call design_field," ".join(c["port"] for c in d["clocks"]))
LEVEL_DEFINED_DECODERS := $(call design_field,d.get("defines"$(comma) {}).get("DCMP_NUM_DECODERS"$(comma) ""))
PACKAGE_DECODERS       := $(shell sed -n 's/^ *`define *DCMP_NUM_DECODERS *\([0-9]*\).*/\1/p' rtl/dcmp_pkg.sv)
NUM_DECODERS           ?= $(or $(LEVEL_DEFINED_DECODERS),$(PACKAGE_DECODERS),2)

# RTL of the layout's base, which a level whose layout takes the RTL's later
# changes by a functional patch (flow/LEVEL/stages.mk) names there
LAYOUT_RTL_FILES := $(RTL_FILES)

# Hardened blocks below the level, black boxes timed by their own models
LEVEL_BLACKBOXES =
LEVEL_BLOCK_LIBS =
ifeq ($(LEVEL),chameleon_dcmp4)
TILE_VIEWS       ?= build/dcmp_decoder/views
LEVEL_BLACKBOXES  = dcmp_decoder
LEVEL_BLOCK_LIBS  = $(TILE_VIEWS)/dcmp_decoder_slow.lib
endif

FLOW_DONT_USE_CELLS := $(shell sed -n 's/^FLOW_DONT_USE_CELLS *= *//p' $(LEVEL_CONFIG))
SYNTH_NETLIST       = $(FLOW_BUILD)/synth/$(LEVEL_TOP).v
SYNTH_STAGES        = $(FLOW_BUILD)/synth/stages
FLOW_RESULTS        = $(FLOW_BUILD)/results
FLOW_REPORTS        = $(FLOW_BUILD)/reports
PLACED_DEF          = $(FLOW_RESULTS)/3_place.def
STAMPS              = $(FLOW_BUILD)/stamps
EQUIV_BUILD        ?= $(FLOW_BUILD)/equivalence
OPENROAD           ?= openroad

include tools/flow.mk
include tools/log_gates.mk

# Stage keys
#
# A stage is redone when the content of its inputs changes, whatever their
# dates. Each key is a hash over the previous stage's key, the stage's files and
# its settings, and the stamp file of a finished stage carries it in its name.
# The thread count is a setting too, since the placer and the router give
# other results at another count.
content_hash = $(shell (echo $(2); cat $(1)) | sha256sum | cut -c1-16)

# Stage inputs. The flat block lists its hooks here. Another level lists its
# own in flow/LEVEL/stages.mk, or else every file of flow/LEVEL counts
# towards its floorplan with the shared hooks of each stage.
SYNTH_INPUTS = $(LAYOUT_RTL_FILES) $(filter-out $(LEVEL_CONSTRAINTS)/views.sdc,$(wildcard $(LEVEL_CONSTRAINTS)/*.sdc)) \
               $(LEVEL_BLOCK_LIBS) tools/synthesis.tcl tools/flow.mk

ifeq ($(LEVEL),chameleon_dcmp)
FLOORPLAN_INPUTS = flow/config.mk flow/pre_floorplan.tcl flow/outline.tcl flow/post_floorplan.tcl flow/reserved_tracks.tcl \
                   flow/scan_swap.tcl flow/floorplan_geometry.tcl flow/regions.tcl flow/macro_placement.tcl \
                   flow/pin_placement.tcl flow/power_grid.tcl flow/routing_layers.tcl
PLACE_INPUTS     = flow/scan_stitch.tcl flow/pre_resize.tcl flow/buffer_trees.tcl flow/capture_flops.tcl flow/pre_legalize.tcl \
                   flow/post_detail_place.tcl flow/report_timing.tcl
CTS_INPUTS       = flow/pre_cts.tcl flow/post_cts.tcl flow/hold_census.tcl flow/scan_reorder.tcl
GRT_INPUTS       = flow/pre_global_route.tcl flow/post_global_route.tcl
ROUTE_INPUTS     = flow/pre_legalize.tcl
ECO_INPUTS       = flow/eco.tcl flow/hold_census.tcl
FINAL_INPUTS     = flow/pre_final_report.tcl flow/supply_drop.tcl flow/supply_feed_VDD.vsrc flow/supply_feed_VSS.vsrc
FLOORPLAN_CHECK  = scripts/check_floorplan.tcl
ECO_MODES        = func shift scan_enable
else
-include flow/$(LEVEL)/stages.mk
FLOORPLAN_INPUTS ?= $(LEVEL_CONFIG) $(wildcard flow/$(LEVEL)/*) flow/pre_floorplan.tcl flow/outline.tcl \
                    flow/reserved_tracks.tcl flow/scan_swap.tcl flow/routing_layers.tcl
PLACE_INPUTS     ?= flow/scan_stitch.tcl flow/buffer_trees.tcl flow/pre_legalize.tcl flow/post_detail_place.tcl \
                    flow/report_timing.tcl
CTS_INPUTS       ?= flow/pre_cts.tcl flow/post_cts.tcl flow/hold_census.tcl flow/scan_reorder.tcl
GRT_INPUTS       ?= flow/pre_global_route.tcl flow/post_global_route.tcl
ROUTE_INPUTS     ?= flow/pre_legalize.tcl
ECO_INPUTS       ?= flow/eco.tcl flow/hold_census.tcl
FINAL_INPUTS     ?= flow/pre_final_report.tcl
FLOORPLAN_CHECK  ?= scripts/check_$(LEVEL)_floorplan.tcl
ECO_MODES        ?= func shift
endif

# The top's repair script also sources laypnr's routed repair
ifeq ($(LEVEL),chameleon_dcmp4)
ECO_INPUTS += tools/routed_repair.tcl
endif

# The derivative's levels end their repair with a hold round on the
# extracted parasitics of the repaired route (flow/eco_hold.tcl), at the
# flow's 10 ps of hold margin, which the repair's own rounds keep only at
# 0 ps; the top's data inputs get more in that round (eco_hold_inputs.tcl)
ifeq ($(LEVEL),dcmp_decoder)
ECO_HOLD_MARGIN       = 10
ECO_HOLD_GLOBAL_ROUTE = flow/pre_global_route.tcl
ECO_HOLD_EXTRA        =
endif
ifeq ($(LEVEL),chameleon_dcmp4)
ECO_HOLD_MARGIN       = 10
ECO_HOLD_GLOBAL_ROUTE = flow/chameleon_dcmp4/pre_global_route.tcl
ECO_HOLD_EXTRA        = flow/chameleon_dcmp4/eco_hold_inputs.tcl
endif
ifdef ECO_HOLD_MARGIN
ECO_INPUTS += flow/eco_hold.tcl $(ECO_HOLD_GLOBAL_ROUTE) $(ECO_HOLD_EXTRA)
ECO_HOLD_KEY_TEXT = hold margin $(ECO_HOLD_MARGIN)
endif

# Scripts that a level may replace with its own in its stages.mk
SKEW_SCRIPT ?= scripts/clock_skew.tcl
RULE_SCRIPT ?= scripts/rule_report.tcl
ECO_SCRIPT  ?= flow/eco.tcl

# The final stage's drop analysis at the chip's bumps, which a level fed
# from the level above leaves out
SUPPLY_DROP_SCRIPT ?= flow/supply_drop.tcl

SYNTH_KEY     := $(call content_hash,$(SYNTH_INPUTS),$(LEVEL_TOP) $(RTL_FILES) $(NUM_DECODERS) $(FLOW_DONT_USE_CELLS) $(THREADS))
FLOORPLAN_KEY := $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_KEY))
PLACE_KEY     := $(call content_hash,$(PLACE_INPUTS),$(FLOORPLAN_KEY))

# A level whose layout base is older RTL (LAYOUT_RTL_FILES) takes the present
# RTL by a functional patch of its placement, a stage of its own between the
# placement and the clock tree
ifneq ($(LAYOUT_RTL_FILES),$(RTL_FILES))
PATCH_BUILD    = $(FLOW_BUILD)/patch
PATCH_NETLIST  = $(FLOW_RESULTS)/1_patch_synth.v
PATCH_STAGES   = $(PATCH_BUILD)/stages
PATCH_INPUTS   = $(RTL_FILES) $(filter-out $(LEVEL_CONSTRAINTS)/views.sdc,$(wildcard $(LEVEL_CONSTRAINTS)/*.sdc)) \
                 tools/synthesis.tcl tools/flow.mk flow/layout_netlist.tcl flow/functional_patch.py \
                 flow/functional_patch.tcl flow/pre_legalize.tcl
PATCH_KEY     := $(call content_hash,$(PATCH_INPUTS),$(PLACE_KEY) $(RTL_FILES) $(PATCH_REFERENCE) $(THREADS))
PLACED_STAMP   = $(STAMPS)/patch.$(PATCH_KEY)
SYNTH_RESULT   = $(PATCH_NETLIST)
CTS_KEY       := $(call content_hash,$(CTS_INPUTS),$(PATCH_KEY))
else
PLACED_STAMP   = $(STAMPS)/place.$(PLACE_KEY)
SYNTH_RESULT   = $(FLOW_RESULTS)/1_synth.v
CTS_KEY       := $(call content_hash,$(CTS_INPUTS),$(PLACE_KEY))
endif
GRT_KEY       := $(call content_hash,$(GRT_INPUTS),$(CTS_KEY))
ROUTE_KEY     := $(call content_hash,$(ROUTE_INPUTS),$(GRT_KEY))
ECO_KEY       := $(call content_hash,$(ECO_INPUTS),$(ROUTE_KEY) $(ECO_HOLD_KEY_TEXT))
FINAL_KEY     := $(call content_hash,$(FINAL_INPUTS),$(ECO_KEY))

.PHONY: synth floorplan place patch stitch cts grt route eco final check-drop check-route check-rules check-skew check-skew-final \
        check-floorplan synth-counts picture overview equivalence equivalence-place views check-early level-pictures \
        check-pin-access check-model check-hops

# Synthesis
synth: $(STAMPS)/synth.$(SYNTH_KEY)

$(STAMPS)/synth.$(SYNTH_KEY): RTL_FILES = $(LAYOUT_RTL_FILES)
$(STAMPS)/synth.$(SYNTH_KEY): $(LEVEL_BLOCK_LIBS)
	mkdir -p $(STAMPS) $(FLOW_RESULTS)
	rm -f $(STAMPS)/synth.*
	rm -rf $(FLOW_BUILD)/synth/stages
	$(call run_synthesis,$(SYNTH_NETLIST),$(NUM_DECODERS),0,$(FLOW_BUILD)/synth/synthesis.log,$(FLOW_BUILD)/synth/stages)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LEVEL_CONSTRAINTS)/flow.sdc)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# A hardened block's timing model comes from that block's own build
$(LEVEL_BLOCK_LIBS):
	@echo "No timing model $@: build it with make LEVEL=dcmp_decoder views"; exit 1

# Cells, flops and area by unit, hierarchy kept: the flat block at each
# decoder count, another level once in counts/units.txt
ifeq ($(LEVEL),chameleon_dcmp)
synth-counts:
	for count in 2 3 4; do \
	  $(MAKE) -f Makefile.flow.mk --no-print-directory synth-count-$$count || exit 1; \
	done
else
synth-counts: $(LEVEL_BLOCK_LIBS)
	$(call run_synthesis,$(FLOW_BUILD)/counts/units.v,$(NUM_DECODERS),1,$(FLOW_BUILD)/counts/units.log)
	$(call synthesis_counts,$(FLOW_BUILD)/counts/units.log,$(FLOW_BUILD)/counts/units.txt)
	cat $(FLOW_BUILD)/counts/units.txt
endif

synth-count-%:
	$(call run_synthesis,$(FLOW_BUILD)/counts/decoders_$*.v,$*,1,$(FLOW_BUILD)/counts/decoders_$*.log)
	$(call synthesis_counts,$(FLOW_BUILD)/counts/decoders_$*.log,$(FLOW_BUILD)/counts/decoders_$*.txt)
	cat $(FLOW_BUILD)/counts/decoders_$*.txt

# Floorplan, macros, taps and power grid
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) do-floorplan
	touch $@

# Placement, its timing by mode and the placed DEF
place: $(PLACED_STAMP)

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	mkdir -p $(FLOW_REPORTS)
	rm -f $(STAMPS)/place.* $(STAMPS)/patch.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-place
	$(call stage_timing,3_place,placement,func shift flow)
	touch $@

# Functional patch of the placement: the present RTL's synthesis, the placed
# netlist of the layout base, the patch with its proofs, and the patched
# placement with its timing. The patch reads the last placement step's
# database, which the patch stage leaves as it is.
patch: $(PLACED_STAMP)

ifdef PATCH_KEY
equivalence equivalence-place: SYNTH_STAGES = $(PATCH_STAGES)

$(STAMPS)/patch.$(PATCH_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/patch.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	rm -rf $(PATCH_BUILD)
	$(call run_synthesis,$(PATCH_BUILD)/$(LEVEL_TOP).v,$(NUM_DECODERS),0,$(PATCH_BUILD)/synthesis.log,$(PATCH_STAGES))
	cp $(PATCH_BUILD)/$(LEVEL_TOP).v $(PATCH_NETLIST)
	$(call run_layout_script,flow/layout_netlist.tcl,$(PATCH_BUILD)/layout_netlist.log,\
	  NETLIST_DB=$(abspath $(FLOW_RESULTS))/3_5_place_dp.odb NETLIST_FILE=$(abspath $(PATCH_BUILD))/layout.v) \
	  || { cat $(PATCH_BUILD)/layout_netlist.log; exit 1; }
	python3 flow/functional_patch.py $(PATCH_BUILD)/layout.v $(PATCH_NETLIST) \
	  '$(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*' $(PATCH_BUILD)/patch.tcl $(PATCH_BUILD)/proofs \
	  > $(PATCH_BUILD)/functional_patch.log 2>&1 || { cat $(PATCH_BUILD)/functional_patch.log; exit 1; }
	cat $(PATCH_BUILD)/functional_patch.log
	$(call run_layout_script,flow/functional_patch.tcl,$(PATCH_BUILD)/apply.log,\
	  PATCH_DB_IN=$(abspath $(FLOW_RESULTS))/3_5_place_dp.odb PATCH_DATA=$(abspath $(PATCH_BUILD))/patch.tcl \
	  PATCH_DB_OUT=$(abspath $(FLOW_RESULTS))/3_place.odb PATCH_REFERENCE='$(PATCH_REFERENCE)' \
	  PATCH_SDC=$(abspath $(FLOW_RESULTS))/3_place.sdc DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_FLOW_DIR=$(CURDIR)/flow) \
	  || { cat $(PATCH_BUILD)/apply.log; exit 1; }
	grep '^Patch' $(PATCH_BUILD)/apply.log
	$(call stage_timing,3_place,placement,func shift flow)
	touch $@
endif

# Clock tree, repair at both corners and its timing by mode
cts: $(STAMPS)/cts.$(CTS_KEY)

$(STAMPS)/cts.$(CTS_KEY): $(PLACED_STAMP)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-cts
	$(call stage_timing,4_cts,cts,func shift)
	touch $@

# Scan chains of the placed design, in order for the shift simulation
stitch: $(PLACED_STAMP)
	$(call run_layout_script,scripts/scan_chains.tcl,$(FLOW_REPORTS)/scan_chains.log,\
	  SCAN_CHAIN_DB=$(abspath $(FLOW_RESULTS))/3_place.odb SCAN_CHAIN_REPORT=$(abspath $(FLOW_REPORTS))/scan_chains.txt) \
	  || { cat $(FLOW_REPORTS)/scan_chains.log; exit 1; }
	grep '^Chain' $(FLOW_REPORTS)/scan_chains.log

# Global routing, its repair and its timing by mode
grt: $(STAMPS)/grt.$(GRT_KEY)

$(STAMPS)/grt.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-5_1_grt
	$(call check_global_route,$(FLOW_BUILD)/logs/5_1_grt.log,signoff/pending,$(LEVEL).flow.grt.short)
	$(call stage_timing,5_1_grt,grt,func shift)
	touch $@

# Detailed routing with antenna repair and fill, and the routed timing by mode
route: $(STAMPS)/route.$(ROUTE_KEY)

$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/grt.$(GRT_KEY)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(ORFS) do-5_2_route do-5_3_fillcell
	$(call stage_timing,5_3_fillcell,route,func shift)
	touch $@

# Timing repair on the routed database, which becomes the route stage's result
eco: $(STAMPS)/eco.$(ECO_KEY)

$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(STAMPS)/final.*
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call stage_timing,5_route,$(if $(ECO_HOLD_MARGIN),eco_rounds,eco),$(ECO_MODES))
	$(if $(ECO_HOLD_MARGIN),$(call eco_hold_round,$(ECO_MODES)))
	touch $@

# Hold round after a level's repair, timed again as the repair's result (the
# repair's own rounds are then reported as eco_rounds)
#   $(1) modes
define eco_hold_round
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_GLOBAL_ROUTE_TCL=$(abspath $(ECO_HOLD_GLOBAL_ROUTE)) \
	  ECO_HOLD_EXTRA_TCL=$(if $(ECO_HOLD_EXTRA),$(abspath $(ECO_HOLD_EXTRA))) \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_5_eco_hold
	cp $(FLOW_RESULTS)/5_5_eco_hold.odb $(FLOW_RESULTS)/5_route.odb
	$(call stage_timing,5_route,eco,$(1))
endef

# Router violations and unrouted nets of the detailed route and of the
# repair, each against its own key in signoff/pending
LEVEL_KEY_PREFIX = $(if $(filter chameleon_dcmp,$(LEVEL)),,$(LEVEL).)

check-route: $(STAMPS)/eco.$(ECO_KEY)
	$(call check_detailed_route,$(FLOW_BUILD)/logs/5_2_route.log,signoff/pending,$(LEVEL_KEY_PREFIX)flow.route.drc)
	$(call check_detailed_route,$(FLOW_BUILD)/logs/5_4_eco.log,signoff/pending,$(LEVEL_KEY_PREFIX)flow.eco.drc,optional)

# Manufacturability rules on the routed database: reserved tracks, padding and
# the clock trunk's layers
check-rules: $(STAMPS)/eco.$(ECO_KEY)
	$(call run_layout_script,$(RULE_SCRIPT),$(FLOW_REPORTS)/rule_report.log,\
	  CHECK_DB=$(abspath $(FLOW_RESULTS))/5_route.odb CHECK_REPORT=$(abspath $(FLOW_REPORTS))/rule_report.rpt \
	  DESIGN_ROOT=$(CURDIR)) \
	  || { cat $(FLOW_REPORTS)/rule_report.log; exit 1; }
	cat $(FLOW_REPORTS)/rule_report.rpt

# Clock skew over every sink, in a session of its own for each corner
#   $(1) database  $(2) parasitics or empty  $(3) report name
define clock_skew
	status=0; \
	for corner in slow fast; do \
	  rm -f $(FLOW_REPORTS)/$(3)_$$corner.rpt; \
	  $(call run_layout_script,$(SKEW_SCRIPT),$(FLOW_REPORTS)/$(3)_$$corner.log,\
	    CHECK_DB=$(abspath $(1)) CHECK_SPEF=$(if $(2),$(abspath $(2))) CHECK_CORNER=$$corner \
	    CHECK_SDC=$(if $(SKEW_SDC),$(abspath $(SKEW_SDC))) CHECK_CLOCKS="$(SKEW_CLOCKS)" CHECK_LIMIT_PS=$(SKEW_LIMIT_PS) \
	    CHECK_REPORT=$(abspath $(FLOW_REPORTS))/$(3)_$$corner.rpt CHECK_KEY_PREFIX=$(LEVEL_KEY_PREFIX) \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	    || status=1; \
	  cat $(FLOW_REPORTS)/$(3)_$$corner.rpt 2>/dev/null || cat $(FLOW_REPORTS)/$(3)_$$corner.log; \
	done; \
	exit $$status
endef

check-skew: $(STAMPS)/eco.$(ECO_KEY)
	$(call clock_skew,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_route.spef,clock_skew)

check-skew-final: $(STAMPS)/final.$(FINAL_KEY)
	$(call clock_skew,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,clock_skew_final)

# Final database, DEF, netlist, parasitics and the merged GDS
final: $(STAMPS)/final.$(FINAL_KEY)

$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/final.*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(if $(SUPPLY_DROP_SCRIPT),$(ORFS) run RUN_SCRIPT=$(abspath $(SUPPLY_DROP_SCRIPT)) RUN_LOG_NAME_STEM=6_supply_drop)
	touch $@

# Static drop of the final layout, fed at the chip's bumps
check-drop: $(STAMPS)/final.$(FINAL_KEY)
	$(call check_supply_drop,$(FLOW_BUILD)/logs/6_supply_drop.log,2.0)

# Timing of a stage's database by mode, with a summary each. A session that
# fails prints the end of its log, which names the cause (such as shorts that
# stop the extraction).
#   $(1) database  $(2) report name  $(3) modes
define stage_timing
	$(foreach mode,$(3),\
	  { $(call run_layout_script,flow/report_timing.tcl,$(FLOW_REPORTS)/$(2)_$(mode).log,\
	    FLOW_MODE=$(mode) FLOW_STAGE=$(1) FLOW_REPORT=$(2) FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
	    FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR) \
	    FLOW_CONSTRAINTS=$(abspath $(LEVEL_CONSTRAINTS)) FLOW_BLOCK_VIEWS="$(abspath $(LEVEL_BLOCK_LIBS:_slow.lib=))") \
	    || { tail -n 4 $(FLOW_REPORTS)/$(2)_$(mode).log; false; }; } &&) true
	cat $(foreach mode,$(3),$(FLOW_REPORTS)/$(2)_$(mode).summary)
endef

# Equivalence to the RTL, of the synthesized netlist first and then of the
# routed database after its repair, the last stage that the flow runs in CI
equivalence: $(STAMPS)/eco.$(ECO_KEY)
	$(call run_equivalence,$(SYNTH_RESULT),$(EQUIV_BUILD)/synth)
	$(call run_equivalence,$(FLOW_RESULTS)/5_route.odb,$(EQUIV_BUILD)/route)

# Global-route length of the long nets against their spans: every hop
# across a tile's edge, and every net that crosses a tile, within HOP_LIMIT
# times its span, judged before detailed routing
HOP_LIMIT ?= 1.25

check-hops: $(STAMPS)/grt.$(GRT_KEY)
	listed=$$(grep -c '^$(LEVEL).check_hops ' signoff/pending || true); \
	if $(call run_layout_script,scripts/hop_lengths.tcl,$(FLOW_REPORTS)/hop_lengths.log,\
	  HOP_DB=$(abspath $(FLOW_RESULTS))/5_1_grt.odb HOP_REPORT=$(abspath $(FLOW_REPORTS))/hop_lengths.rpt \
	  HOP_MIN_SPAN=40 HOP_LONG_SPAN=100 HOP_LIMIT=$(HOP_LIMIT)); then \
	  grep '^Hops\|^Other' $(FLOW_REPORTS)/hop_lengths.log; \
	  if [ "$$listed" -gt 0 ]; then echo "FAIL $(LEVEL).check_hops passes but is listed in signoff/pending"; exit 1; fi; \
	else \
	  grep '^Hops\|^Other\|ERROR' $(FLOW_REPORTS)/hop_lengths.log; \
	  grep -q '^Hops' $(FLOW_REPORTS)/hop_lengths.log && [ "$$listed" -gt 0 ] || exit 1; \
	  echo "OPEN $(LEVEL).check_hops: listed in signoff/pending"; \
	fi

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN_DB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan: $(PLACED_STAMP)
	$(call run_layout_script,$(FLOORPLAN_CHECK),$(FLOW_REPORTS)/check_floorplan.log,\
	  CHECK_DB=$(abspath $(CHECK_FLOORPLAN_DB)) CHECK_NETLIST=$(abspath $(FLOW_RESULTS))/1_2_yosys.v \
	  CHECK_DECODERS=$(NUM_DECODERS) CHECK_CONFIG=$(abspath $(LEVEL_CONFIG)) DESIGN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME)) \
	  || { cat $(FLOW_REPORTS)/check_floorplan.log; exit 1; }
	cat $(FLOW_REPORTS)/check_floorplan.log

# Pictures of the final layout for the README, routed and by cell density.
# Another level gives its own picture target in its own makefile.
ifeq ($(LEVEL),chameleon_dcmp)
picture: doc/layout.png doc/placement.png
endif

doc/layout.png: $(STAMPS)/final.$(FINAL_KEY) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_WIDTH=1200 \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def PICTURE_ROUTED=1 PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(FLOW_REPORTS)/layout_picture.log 2>&1 || { cat $(FLOW_REPORTS)/layout_picture.log; exit 1; }

doc/placement.png: $(STAMPS)/final.$(FINAL_KEY) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_WIDTH=1200 \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(FLOW_REPORTS)/placement_picture.log 2>&1 || { cat $(FLOW_REPORTS)/placement_picture.log; exit 1; }

# Picture of the tile's final layout, routed, cut to 64 colours like the
# level pictures below
ifeq ($(LEVEL),dcmp_decoder)
picture: doc/dcmp_decoder_layout.png
endif

doc/dcmp_decoder_layout.png: $(STAMPS)/final.$(FINAL_KEY) scripts/layout_picture.tcl
	mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_WIDTH=800 \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def PICTURE_ROUTED=1 PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(FLOW_REPORTS)/layout_picture.log 2>&1 || { cat $(FLOW_REPORTS)/layout_picture.log; exit 1; }
	$(IMAGE_CONVERT) $@ -dither None -colors 64 $@
	ls -l $@

# Picture of the units, SRAM macros and clock trunk of the final layout
overview: doc/overview.png

doc/overview.png: $(STAMPS)/final.$(FINAL_KEY) scripts/overview_picture.py
	$${PYTHON_EXE:-python3} scripts/overview_picture.py --def $(FLOW_RESULTS)/6_final.def --width 800 --out $@ \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	        fakeram7_64x256.lef fakeram7_256x256.lef fakeram_256x128.lef) \
	  > $(FLOW_REPORTS)/overview_picture.log 2>&1 || { cat $(FLOW_REPORTS)/overview_picture.log; exit 1; }
	cat $(FLOW_REPORTS)/overview_picture.log

# Equivalence to the RTL of the synthesized netlist and of the placed
# database, for a level whose flow ends at placement
equivalence-place: $(PLACED_STAMP)
	$(call run_equivalence,$(SYNTH_RESULT),$(EQUIV_BUILD)/synth)
	$(call run_equivalence,$(FLOW_RESULTS)/3_place.odb,$(EQUIV_BUILD)/place)

# Router access to every pin of the placed DEF, hardened blocks by their
# abstracts
check-pin-access: $(PLACED_STAMP)
	mkdir -p $(FLOW_REPORTS)
	$(call run_layout_script,scripts/pin_access.tcl,$(FLOW_REPORTS)/pin_access.log,\
	  ACCESS_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef ACCESS_DEF=$(abspath $(PLACED_DEF)) \
	  ACCESS_BLOCK_LEFS="$(abspath $(LEVEL_BLOCK_LIBS:_slow.lib=.lef))" \
	  ACCESS_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl ACCESS_LAYERS=M2-M7) \
	  || { grep 'DRT-0073\|Error' $(FLOW_REPORTS)/pin_access.log | cut -c1-300; exit 1; }
	grep 'access points\|Pin access' $(FLOW_REPORTS)/pin_access.log

# Early sign-off check of the constraints and taps on the placed DEF
check-early: $(PLACED_STAMP)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) -j 4 --out $(FLOW_BUILD)/early

# Views of the level for the level above it: abstract and netlists, and a
# timing model for each corner, each corner in a session of its own. Once
# the level's final stage is current they come from its final database and
# parasitics, with the clock's real insertion delay. Before that they come
# from the placed database, with ideal clocks and estimated wires, and say
# so in their headers. Their setup and hold tables are timed again on the
# flat layout (scripts/model_checks.tcl), since the model writer misses the
# late delay's growth with the transition on long port nets.
VIEWS         = $(FLOW_BUILD)/views
VIEW_BASE     = $(VIEWS)/$(LEVEL_TOP)
VIEW_CORNERS  = slow typical fast
VIEW_SDC      = $(LEVEL_CONSTRAINTS)/views.sdc
VIEW_INPUTS   = scripts/write_abstract.tcl scripts/write_timing_model.tcl scripts/model_checks.tcl $(VIEW_SDC) \
                $(LEVEL_CONFIG)
VIEW_FINAL   := $(wildcard $(STAMPS)/final.$(FINAL_KEY))
VIEW_STAMP    = $(if $(VIEW_FINAL),$(STAMPS)/final.$(FINAL_KEY),$(PLACED_STAMP))
VIEW_DB       = $(FLOW_RESULTS)/$(if $(VIEW_FINAL),6_final,3_place).odb
VIEW_SPEF     = $(if $(VIEW_FINAL),$(abspath $(FLOW_RESULTS))/6_final.spef)
VIEW_NOTE     = $(if $(VIEW_FINAL),,Estimate: abstract of the placed database before the clock tree and routing)
VIEWS_KEY     = $(call content_hash,$(wildcard $(VIEW_INPUTS)),$(if $(VIEW_FINAL),$(FINAL_KEY),$(PLACE_KEY)))
LEVEL_TOP_SHARE     := $(shell sed -n 's/^export TOP_SHARE_RESIDUES *= *//p' $(LEVEL_CONFIG))
LEVEL_SUPPLY_LAYERS := $(or $(shell sed -n 's/^export SUPPLY_PIN_LAYERS *= *//p' $(LEVEL_CONFIG)),M8 M9)

views: $(STAMPS)/views.$(VIEWS_KEY)

$(STAMPS)/views.$(VIEWS_KEY): $(VIEW_STAMP)
	rm -f $(STAMPS)/views.*
	mkdir -p $(VIEWS) $(FLOW_REPORTS)
	$(call run_layout_script,scripts/write_abstract.tcl,$(FLOW_REPORTS)/views_abstract.log,\
	  VIEW_DB=$(abspath $(VIEW_DB)) VIEW_LEF=$(abspath $(VIEW_BASE)).lef \
	  VIEW_NETLIST=$(abspath $(VIEW_BASE)).v VIEW_POWER_NETLIST=$(abspath $(VIEW_BASE)).pwr.v \
	  VIEW_SUPPLY_LAYERS="$(LEVEL_SUPPLY_LAYERS)" VIEW_TOP_SHARE="$(LEVEL_TOP_SHARE)" VIEW_NOTE="$(VIEW_NOTE)") \
	  || { cat $(FLOW_REPORTS)/views_abstract.log; exit 1; }
	grep '^Obstruction\|^Abstract\|^Netlists' $(FLOW_REPORTS)/views_abstract.log
	for corner in $(VIEW_CORNERS); do \
	  $(call run_layout_script,scripts/write_timing_model.tcl,$(FLOW_REPORTS)/views_model_$$corner.log,\
	    VIEW_CORNER=$$corner VIEW_DB=$(abspath $(VIEW_DB)) VIEW_SPEF=$(VIEW_SPEF) \
	    VIEW_SDC=$(abspath $(VIEW_SDC)) VIEW_MODEL=$(abspath $(VIEW_BASE))_$$corner.lib VIEW_MEASURE_CHECKS=1 \
	    FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	    || { cat $(FLOW_REPORTS)/views_model_$$corner.log; exit 1; }; \
	  grep '^Timing model\|^Setup and hold' $(FLOW_REPORTS)/views_model_$$corner.log; \
	done
	touch $@

# Each timing model against the level's flat timing of the same database and
# parasitics, within 2 ps or 2 % for every arc, one corner a session. A model
# of the placed database has no parasitics to compare against, so the check
# needs the final stage.
check-model: views $(STAMPS)/final.$(FINAL_KEY)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  rm -f $(FLOW_REPORTS)/timing_model_$$corner.rpt; \
	  $(call run_layout_script,scripts/check_timing_model.tcl,$(FLOW_REPORTS)/timing_model_$$corner.log,\
	    CHECK_CORNER=$$corner CHECK_DB=$(abspath $(FLOW_RESULTS))/6_final.odb \
	    CHECK_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef CHECK_SDC=$(abspath $(VIEW_SDC)) \
	    CHECK_MODEL=$(abspath $(or $(CHECK_MODEL_BASE),$(VIEW_BASE)))_$$corner.lib \
	    CHECK_REPORT=$(abspath $(FLOW_REPORTS))/timing_model_$$corner.rpt FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	    || status=1; \
	  grep -h '^PASS\|^FAIL' $(FLOW_REPORTS)/timing_model_$$corner.rpt 2>/dev/null \
	    || { tail -n 5 $(FLOW_REPORTS)/timing_model_$$corner.log; status=1; }; \
	done; \
	exit $$status

# Pictures of the placed level: its units and macros, and the estimated
# routing congestion. The congestion map's fine texture makes a file of about
# 1 MB, so it is cut to 64 colours, which keeps it under 300 kB.
IMAGE_CONVERT ?= convert
PICTURE_LEFS   = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x256.lef fakeram_256x128.lef) \
                 $(abspath $(LEVEL_BLOCK_LIBS:_slow.lib=.lef))

level-pictures: doc/$(LEVEL)_placement.png doc/$(LEVEL)_congestion.png

doc/$(LEVEL)_placement.png: $(PLACED_STAMP) scripts/overview_picture.py
	mkdir -p $(FLOW_REPORTS)
	$${PYTHON_EXE:-python3} scripts/overview_picture.py --placed --def $(PLACED_DEF) --width 800 --out $@ \
	  --lef $(PICTURE_LEFS) > $(FLOW_REPORTS)/$(LEVEL)_placement_picture.log 2>&1 \
	  || { cat $(FLOW_REPORTS)/$(LEVEL)_placement_picture.log; exit 1; }
	cat $(FLOW_REPORTS)/$(LEVEL)_placement_picture.log
	ls -l $@

doc/$(LEVEL)_congestion.png: $(PLACED_STAMP) scripts/layout_picture.tcl
	mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef PICTURE_WIDTH=800 \
	  PICTURE_EXTRA_LEFS="$(abspath $(LEVEL_BLOCK_LIBS:_slow.lib=.lef))" PICTURE_KIND=congestion \
	  PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(FLOW_REPORTS)/$(LEVEL)_congestion_picture.log 2>&1 || { cat $(FLOW_REPORTS)/$(LEVEL)_congestion_picture.log; exit 1; }
	$(IMAGE_CONVERT) $@ -dither None -colors 64 $@
	ls -l $@

# Targets of the four-decoder top that the shared stages lack
ifneq ($(wildcard Makefile.top.mk),)
include Makefile.top.mk
endif
