# ----------------------------------------------------------------------------
# Makefile.levels.mk  Flat timing and skew across the derivative's levels
# ----------------------------------------------------------------------------

.PHONY: flat-timing-inputs check-flat-timing check-flat-skew

# Inputs
#
# The top's final netlist with the tile's final netlist in place of each tile,
# and each level's parasitics. A stage named in FLAT_TIMING_TOP_STAGE or
# FLAT_TIMING_TILE_STAGE (3_place, 4_cts, 5_1_grt ...) takes that level's saved
# database instead, with its parasitics estimated or extracted as the
# database allows, so the checks also run before the final databases exist.
FLAT_TIMING_TOP_RESULTS  ?= build/chameleon_dcmp4/results
FLAT_TIMING_TILE_RESULTS ?= build/dcmp_decoder/results
FLAT_TIMING_TOP_NETLIST  ?= $(FLAT_TIMING_TOP_RESULTS)/6_final.v
FLAT_TIMING_TOP_SPEF     ?= $(FLAT_TIMING_TOP_RESULTS)/6_final.spef
FLAT_TIMING_TILE_NETLIST ?= $(FLAT_TIMING_TILE_RESULTS)/6_final.v
FLAT_TIMING_TILE_SPEF    ?= $(FLAT_TIMING_TILE_RESULTS)/6_final.spef
FLAT_TIMING_TOP_STAGE    ?=
FLAT_TIMING_TILE_STAGE   ?=

FLAT_TIMING_CONSTRAINTS  ?= constraints/chameleon_dcmp4
FLAT_TIMING_BUILD        ?= build/flat_timing
FLAT_TIMING_INPUTS        = $(FLAT_TIMING_BUILD)/inputs
FLAT_TIMING_THREADS      ?= 4
FLAT_TIMING_TIME_LIMIT   ?= 1800

# The scripts run in the layout tool's timer, or in OpenSTA when
# FLAT_TIMING_TIMER names its binary (about forty times slower, for a second
# reading of the same inputs)
FLAT_TIMING_TIMER        ?=

# The top's name and tile count from the derivative's design description
FLAT_TIMING_DESIGN       = designs/chameleon_dcmp4.json
FLAT_TIMING_TOP         := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(FLAT_TIMING_DESIGN))
FLAT_TIMING_TILE_COUNT  := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["DCMP_NUM_DECODERS"])' $(FLAT_TIMING_DESIGN))
FLAT_TIMING_TILE_MODULE  = dcmp_decoder

# Copies of one level's inputs, taken before the checks read them because the
# level's own build may be rewritten meanwhile
#   $(1) level name  $(2) stage or empty  $(3) results folder  $(4) netlist  $(5) parasitics
define flat_timing_level_inputs
	rm -f $(FLAT_TIMING_INPUTS)/$(1).v $(FLAT_TIMING_INPUTS)/$(1).spef $(FLAT_TIMING_INPUTS)/$(1).odb
	$(if $(2),\
	  test -r $(3)/$(2).odb || { echo "No database $(3)/$(2).odb of the $(1) level"; exit 1; }; \
	  cp $(3)/$(2).odb $(FLAT_TIMING_INPUTS)/$(1).odb; \
	  echo "$(3)/$(2).odb of $$(date -u -r $(3)/$(2).odb '+%Y-%m-%d %H:%M')" >> $(FLAT_TIMING_INPUTS)/sources.txt; \
	  $(call run_layout_script,scripts/flat_estimates.tcl,$(FLAT_TIMING_INPUTS)/$(1)_estimates.log,\
	    FLAT_DB=$(abspath $(FLAT_TIMING_INPUTS))/$(1).odb FLAT_NETLIST=$(abspath $(FLAT_TIMING_INPUTS))/$(1).v \
	    FLAT_SPEF=$(abspath $(FLAT_TIMING_INPUTS))/$(1).spef FLOW_HOME=$(FLOW_HOME)) \
	    || { cat $(FLAT_TIMING_INPUTS)/$(1)_estimates.log; exit 1; }; \
	  grep '^Estimates' $(FLAT_TIMING_INPUTS)/$(1)_estimates.log >> $(FLAT_TIMING_INPUTS)/sources.txt,\
	  for file in $(4) $(5); do \
	    test -r $$file || { echo "No file $$file of the $(1) level: build its final stage or name another input"; exit 1; }; \
	  done; \
	  cp $(4) $(FLAT_TIMING_INPUTS)/$(1).v; \
	  cp $(5) $(FLAT_TIMING_INPUTS)/$(1).spef; \
	  for file in $(4) $(5); do \
	    echo "$$file of $$(date -u -r $$file '+%Y-%m-%d %H:%M')" >> $(FLAT_TIMING_INPUTS)/sources.txt; \
	  done)
endef

flat-timing-inputs: THREADS = $(FLAT_TIMING_THREADS)
flat-timing-inputs:
	mkdir -p $(FLAT_TIMING_INPUTS)
	rm -f $(FLAT_TIMING_INPUTS)/sources.txt
	$(call flat_timing_level_inputs,top,$(FLAT_TIMING_TOP_STAGE),$(FLAT_TIMING_TOP_RESULTS),$(FLAT_TIMING_TOP_NETLIST),$(FLAT_TIMING_TOP_SPEF))
	$(call flat_timing_level_inputs,tile,$(FLAT_TIMING_TILE_STAGE),$(FLAT_TIMING_TILE_RESULTS),$(FLAT_TIMING_TILE_NETLIST),$(FLAT_TIMING_TILE_SPEF))
	cat $(FLAT_TIMING_INPUTS)/sources.txt

FLAT_TIMING_SETTINGS = DESIGN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLAT_CONSTRAINTS=$(abspath $(FLAT_TIMING_CONSTRAINTS)) \
  FLAT_TOP=$(FLAT_TIMING_TOP) FLAT_TILE_MODULE=$(FLAT_TIMING_TILE_MODULE) FLAT_TILE_COUNT=$(FLAT_TIMING_TILE_COUNT) \
  FLAT_TOP_NETLIST=$(abspath $(FLAT_TIMING_INPUTS))/top.v FLAT_TOP_SPEF=$(abspath $(FLAT_TIMING_INPUTS))/top.spef \
  FLAT_TILE_NETLIST=$(abspath $(FLAT_TIMING_INPUTS))/tile.v FLAT_TILE_SPEF=$(abspath $(FLAT_TIMING_INPUTS))/tile.spef \
  FLAT_SOURCES=$(abspath $(FLAT_TIMING_INPUTS))/sources.txt

# One session of a flat check, its report printed, or the end of its log
# where it wrote none
#   $(1) script  $(2) report name  $(3) further settings
define flat_timing_session
	rm -f $(FLAT_TIMING_BUILD)/$(2).rpt; \
	$(if $(FLAT_TIMING_TIMER),\
	  timeout $(FLAT_TIMING_TIME_LIMIT) env $(FLAT_TIMING_SETTINGS) FLAT_REPORT=$(abspath $(FLAT_TIMING_BUILD))/$(2).rpt $(3) \
	    $(FLAT_TIMING_TIMER) -no_splash -threads $(FLAT_TIMING_THREADS) -exit $(1) > $(FLAT_TIMING_BUILD)/$(2).log 2>&1,\
	  timeout $(FLAT_TIMING_TIME_LIMIT) $(call run_layout_script,$(1),$(FLAT_TIMING_BUILD)/$(2).log,$(FLAT_TIMING_SETTINGS) \
	    FLAT_REPORT=$(abspath $(FLAT_TIMING_BUILD))/$(2).rpt $(3))) || status=1; \
	cat $(FLAT_TIMING_BUILD)/$(2).rpt 2>/dev/null || { echo "FAIL $(2): no report"; tail -20 $(FLAT_TIMING_BUILD)/$(2).log; }
endef

# Verdicts of every session, and the count of all
define flat_timing_summary
	echo; echo "Summary"; \
	grep -h '^PASS\|^FAIL\|^OPEN' $(foreach name,$(1),$(FLAT_TIMING_BUILD)/$(name).rpt) 2>/dev/null; \
	passed=$$(cat $(foreach name,$(1),$(FLAT_TIMING_BUILD)/$(name).rpt) 2>/dev/null | grep -c '^PASS'); \
	failed=$$(cat $(foreach name,$(1),$(FLAT_TIMING_BUILD)/$(name).rpt) 2>/dev/null | grep -c '^FAIL'); \
	reports=$$(ls $(foreach name,$(1),$(FLAT_TIMING_BUILD)/$(name).rpt) 2>/dev/null | wc -l); \
	[ $$reports -eq $(words $(1)) ] || status=1; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status
endef

# Setup and hold of the flat design in each mode at the slow and the fast
# corner, each in a session of its own, with the top's constraints of the mode
FLAT_TIMING_SLACK_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,timing_$(mode)_$(corner)))

check-flat-timing: THREADS = $(FLAT_TIMING_THREADS)
check-flat-timing: flat-timing-inputs
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call flat_timing_session,scripts/flat_timing.tcl,timing_$(mode)_$(corner),FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	    FLAT_PATHS=$(abspath $(FLAT_TIMING_BUILD))/timing_$(mode)_$(corner).paths);)) \
	$(call flat_timing_summary,$(FLAT_TIMING_SLACK_RUNS))

# Clock skew over every register and SRAM clock pin of every level, at the
# slow and the fast corner
FLAT_TIMING_SKEW_RUNS = skew_slow skew_fast

check-flat-skew: THREADS = $(FLAT_TIMING_THREADS)
check-flat-skew: flat-timing-inputs
	@status=0; \
	$(foreach corner,slow fast,\
	  $(call flat_timing_session,scripts/flat_skew.tcl,skew_$(corner),FLAT_CORNER=$(corner) FLAT_TILE_CLOCK_PIN=core_clk);) \
	$(call flat_timing_summary,$(FLAT_TIMING_SKEW_RUNS))
