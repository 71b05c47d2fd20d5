# ----------------------------------------------------------------------------
# Makefile.flow.mk  Synthesis, floorplan, placement and routing stages
# ----------------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
THREADS      ?= 8

# Decoder count, the top level's default unless given
NUM_DECODERS ?= $(shell sed -n 's/^ *parameter int NUM_DECODERS *= *\([0-9]*\).*/\1/p' rtl/chameleon_dcmp.sv)

RTL_FILES           = rtl/dcmp_pkg.sv $(filter-out rtl/dcmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_DONT_USE_CELLS := $(shell sed -n 's/^FLOW_DONT_USE_CELLS *= *//p' flow/config.mk)
SYNTH_NETLIST       = $(FLOW_BUILD)/synth/chameleon_dcmp.v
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

SYNTH_INPUTS     = $(RTL_FILES) $(filter-out constraints/views.sdc,$(wildcard constraints/*.sdc)) tools/synthesis.tcl tools/flow.mk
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

SYNTH_KEY     := $(call content_hash,$(SYNTH_INPUTS),$(NUM_DECODERS) $(FLOW_DONT_USE_CELLS) $(THREADS))
FLOORPLAN_KEY := $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_KEY))
PLACE_KEY     := $(call content_hash,$(PLACE_INPUTS),$(FLOORPLAN_KEY))
CTS_KEY       := $(call content_hash,$(CTS_INPUTS),$(PLACE_KEY))
GRT_KEY       := $(call content_hash,$(GRT_INPUTS),$(CTS_KEY))
ROUTE_KEY     := $(call content_hash,$(ROUTE_INPUTS),$(GRT_KEY))
ECO_KEY       := $(call content_hash,$(ECO_INPUTS),$(ROUTE_KEY))
FINAL_KEY     := $(call content_hash,$(FINAL_INPUTS),$(ECO_KEY))

.PHONY: synth floorplan place stitch cts grt route eco final check-drop check-route check-rules check-skew check-skew-final check-floorplan synth-counts picture overview equivalence

# Synthesis
synth: $(STAMPS)/synth.$(SYNTH_KEY)

$(STAMPS)/synth.$(SYNTH_KEY):
	mkdir -p $(STAMPS) $(FLOW_RESULTS)
	rm -f $(STAMPS)/synth.*
	rm -rf $(SYNTH_STAGES)
	$(call run_synthesis,$(SYNTH_NETLIST),$(NUM_DECODERS),0,$(FLOW_BUILD)/synth/synthesis.log,$(SYNTH_STAGES))
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/flow.sdc)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# Cell counts by unit for each decoder count, hierarchy kept
synth-counts:
	for count in 2 3 4; do \
	  $(MAKE) -f Makefile.flow.mk --no-print-directory synth-count-$$count || exit 1; \
	done

synth-count-%:
	$(call run_synthesis,$(FLOW_BUILD)/counts/decoders_$*.v,$*,1,$(FLOW_BUILD)/counts/decoders_$*.log)

# Floorplan, macros, taps and power grid
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) do-floorplan
	touch $@

# Placement, its timing by mode and the placed DEF
place: $(STAMPS)/place.$(PLACE_KEY)

$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	mkdir -p $(FLOW_REPORTS)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-place
	$(call stage_timing,3_place,placement,func shift flow)
	touch $@

# Clock tree, repair at both corners and its timing by mode
cts: $(STAMPS)/cts.$(CTS_KEY)

$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-cts
	$(call stage_timing,4_cts,cts,func shift)
	touch $@

# Scan chains of the placed design, in order for the shift simulation
stitch: $(STAMPS)/place.$(PLACE_KEY)
	$(call run_layout_script,scripts/scan_chains.tcl,$(FLOW_REPORTS)/scan_chains.log,\
	  SCAN_CHAIN_DB=$(abspath $(FLOW_RESULTS))/3_place.odb SCAN_CHAIN_REPORT=$(abspath $(FLOW_REPORTS))/scan_chains.txt) \
	  || { cat $(FLOW_REPORTS)/scan_chains.log; exit 1; }
	grep '^Chain' $(FLOW_REPORTS)/scan_chains.log

# Global routing, its repair and its timing by mode
grt: $(STAMPS)/grt.$(GRT_KEY)

$(STAMPS)/grt.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-5_1_grt
	$(call check_global_route,$(FLOW_BUILD)/logs/5_1_grt.log)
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
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call stage_timing,5_route,eco,func shift scan_enable)
	touch $@

# Router violations and unrouted nets of the detailed route and of the repair
check-route: $(STAMPS)/eco.$(ECO_KEY)
	$(call check_detailed_route,$(FLOW_BUILD)/logs/5_2_route.log,signoff/pending)
	$(call check_detailed_route,$(FLOW_BUILD)/logs/5_4_eco.log,signoff/pending,optional)

# Manufacturability rules on the routed database: reserved tracks, padding and
# the clock trunk's layers
check-rules: $(STAMPS)/eco.$(ECO_KEY)
	$(call run_layout_script,scripts/rule_report.tcl,$(FLOW_REPORTS)/rule_report.log,\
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
	  $(call run_layout_script,scripts/clock_skew.tcl,$(FLOW_REPORTS)/$(3)_$$corner.log,\
	    CHECK_DB=$(abspath $(1)) CHECK_SPEF=$(if $(2),$(abspath $(2))) CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(abspath $(FLOW_REPORTS))/$(3)_$$corner.rpt FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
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
	$(ORFS) run RUN_SCRIPT=$(abspath flow/supply_drop.tcl) RUN_LOG_NAME_STEM=6_supply_drop
	touch $@

# Static drop of the final layout, fed at the chip's bumps
check-drop: $(STAMPS)/final.$(FINAL_KEY)
	$(call check_supply_drop,$(FLOW_BUILD)/logs/6_supply_drop.log,2.0)

# Timing of a stage's database by mode, with a summary each
#   $(1) database  $(2) report name  $(3) modes
define stage_timing
	$(foreach mode,$(3),\
	  $(call run_layout_script,flow/report_timing.tcl,$(FLOW_REPORTS)/$(2)_$(mode).log,\
	    FLOW_MODE=$(mode) FLOW_STAGE=$(1) FLOW_REPORT=$(2) FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
	    FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) &&) true
	cat $(foreach mode,$(3),$(FLOW_REPORTS)/$(2)_$(mode).summary)
endef

# Equivalence to the RTL, of the synthesized netlist first and then of the
# routed database after its repair, the last stage that the flow runs in CI
equivalence: $(STAMPS)/eco.$(ECO_KEY)
	$(call run_equivalence,$(FLOW_RESULTS)/1_synth.v,$(EQUIV_BUILD)/synth)
	$(call run_equivalence,$(FLOW_RESULTS)/5_route.odb,$(EQUIV_BUILD)/route)

# Floorplan and scan targets on the placed design
check-floorplan: $(STAMPS)/place.$(PLACE_KEY)
	$(call run_layout_script,scripts/check_floorplan.tcl,$(FLOW_REPORTS)/check_floorplan.log,\
	  CHECK_DB=$(abspath $(FLOW_RESULTS))/3_place.odb CHECK_NETLIST=$(abspath $(FLOW_RESULTS))/1_2_yosys.v \
	  CHECK_DECODERS=$(NUM_DECODERS) DESIGN_ROOT=$(CURDIR)) \
	  || { cat $(FLOW_REPORTS)/check_floorplan.log; exit 1; }
	cat $(FLOW_REPORTS)/check_floorplan.log

# Pictures of the final layout for the README, routed and by cell density
picture: doc/layout.png doc/placement.png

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

# Picture of the units, SRAM macros and clock trunk of the final layout
overview: doc/overview.png

doc/overview.png: $(STAMPS)/final.$(FINAL_KEY) scripts/overview_picture.py
	$${PYTHON_EXE:-python3} scripts/overview_picture.py --def $(FLOW_RESULTS)/6_final.def --width 800 --out $@ \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	        fakeram7_64x256.lef fakeram7_256x256.lef fakeram_256x128.lef) \
	  > $(FLOW_REPORTS)/overview_picture.log 2>&1 || { cat $(FLOW_REPORTS)/overview_picture.log; exit 1; }
	cat $(FLOW_REPORTS)/overview_picture.log
