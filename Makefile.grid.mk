# ----------------------------------------------------------------------------
# Makefile.grid.mk  Flat supply drop and rule report over every level
# ----------------------------------------------------------------------------

ifndef run_layout_script
include tools/flow.mk
endif

# Inputs: the final layout of each level of the four-decoder derivative,
# the tile's abstract and slow model as the top placed them, and the
# constraints that give the clocks for the cells' power
GRID_BUILD     ?= build/flat_grid
GRID_TOP_DEF   ?= build/chameleon_dcmp4/results/6_final.def
GRID_TILE_DEF  ?= build/dcmp_decoder/results/6_final.def
GRID_TILE_LEF  ?= build/dcmp_decoder/views/dcmp_decoder.lef
GRID_TILE_LIB  ?= build/dcmp_decoder/views/dcmp_decoder_slow.lib
GRID_TOP_SDC   ?= constraints/chameleon_dcmp4/func.sdc
GRID_TILE_SDC  ?= constraints/dcmp_decoder/func.sdc
GRID_TILE      ?= dcmp_decoder
GRID_THREADS   ?= 4

# The chip's bumps over the top, as scripts/supply_feed.py writes them from
# the top's DEF. GRID_FEED names other feed files instead (the prefix of
# NET.vsrc).
GRID_FEED      ?=
GRID_FEED_USED  = $(or $(GRID_FEED),$(abspath $(GRID_BUILD))/feed/supply_feed_)

GRID_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x256.lef fakeram_256x128.lef)
GRID_INPUTS    = $(GRID_TOP_DEF) $(GRID_TILE_DEF) $(GRID_TILE_LEF) $(GRID_TILE_LIB)
GRID_FLAT      = $(GRID_BUILD)/flat
GRID_DROP      = $(GRID_BUILD)/drop
GRID_RULES     = $(GRID_BUILD)/rules

.PHONY: flat-view check-flat-drop check-block-rules grid-inputs tile-feed

# Every input must be there; a level without its final layout has nothing
# to check yet
grid-inputs:
	@status=0; \
	for file in $(GRID_INPUTS) $(GRID_TOP_SDC) $(GRID_TILE_SDC) $(GRID_LEFS) $(if $(GRID_FEED),$(GRID_FEED)VDD.vsrc $(GRID_FEED)VSS.vsrc); do \
	  [ -s $$file ] || { echo "FAIL flat grid: no input $$file"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || echo "FAIL flat grid: build both levels to their final stage first (make LEVEL=dcmp_decoder final, make LEVEL=chameleon_dcmp4 final)"; \
	exit $$status

# Flat view: each level counted, the tile placed into the top's four tile
# instances, and the merged view held to the counts of the levels. The
# merged DEF is removed once its database is written, since it takes as
# much room as the four tiles and the top together.
flat-view: THREADS = $(GRID_THREADS)
flat-view: grid-inputs
	mkdir -p $(GRID_FLAT)
	sha256sum $(GRID_INPUTS) > $(GRID_FLAT)/inputs.sha256
	$(call run_layout_script,scripts/flat_view.tcl,$(GRID_FLAT)/top_counts.log,\
	  VIEW_MODE=level VIEW_LEFS="$(GRID_LEFS) $(abspath $(GRID_TILE_LEF))" VIEW_DEF=$(abspath $(GRID_TOP_DEF)) \
	  VIEW_TILE_MASTER=$(GRID_TILE) VIEW_COUNTS=$(abspath $(GRID_FLAT))/top.counts) \
	  || { cat $(GRID_FLAT)/top_counts.log; exit 1; }
	$(call run_layout_script,scripts/flat_view.tcl,$(GRID_FLAT)/tile_counts.log,\
	  VIEW_MODE=level VIEW_LEFS="$(GRID_LEFS)" VIEW_DEF=$(abspath $(GRID_TILE_DEF)) \
	  VIEW_TILE_MASTER=$(GRID_TILE) VIEW_COUNTS=$(abspath $(GRID_FLAT))/tile.counts) \
	  || { cat $(GRID_FLAT)/tile_counts.log; exit 1; }
	python3 scripts/merge_levels.py --top $(GRID_TOP_DEF) --tile $(GRID_TILE_DEF) --master $(GRID_TILE) \
	  --lef $(GRID_LEFS) --out $(GRID_FLAT)/flat.def > $(GRID_FLAT)/merge.log 2>&1 \
	  || { cat $(GRID_FLAT)/merge.log; exit 1; }
	cat $(GRID_FLAT)/merge.log
	$(call run_layout_script,scripts/flat_view.tcl,$(GRID_FLAT)/flat_view.log,\
	  VIEW_MODE=flat VIEW_LEFS="$(GRID_LEFS)" VIEW_DEF=$(abspath $(GRID_FLAT))/flat.def VIEW_TILE_MASTER=$(GRID_TILE) \
	  VIEW_TOP_COUNTS=$(abspath $(GRID_FLAT))/top.counts VIEW_TILE_COUNTS=$(abspath $(GRID_FLAT))/tile.counts \
	  VIEW_DB=$(abspath $(GRID_FLAT))/flat.odb VIEW_LEVELS=$(abspath $(GRID_FLAT))/levels.txt) \
	  || { grep -v '^\[INFO\|^read ' $(GRID_FLAT)/flat_view.log; exit 1; }
	grep -v '^\[INFO\|^read \|generated-by' $(GRID_FLAT)/flat_view.log
	rm -f $(GRID_FLAT)/flat.def

# Static drop of the flat block against 2% of 0.70 V, fed at the chip's
# bumps, then each level alone at the flat analysis's power: the tile fed
# where the top's M9 straps cross its M8 straps, the top with its tiles as
# macros. The levels' figures stand beside their shares; the flat figure
# decides.
check-flat-drop: THREADS = $(GRID_THREADS)
check-flat-drop: flat-view
	mkdir -p $(GRID_DROP)/flat $(GRID_DROP)/tile $(GRID_DROP)/top
	if [ -z "$(GRID_FEED)" ]; then \
	  mkdir -p $(GRID_BUILD)/feed; \
	  python3 scripts/supply_feed.py --def $(GRID_TOP_DEF) --toml $(GRID_BUILD)/feed/supply_feed.toml \
	    --vsrc $(GRID_BUILD)/feed/supply_feed_ || exit 1; \
	fi
	status=0; \
	$(call run_layout_script,scripts/flat_drop.tcl,$(GRID_DROP)/flat/flat_drop.log,\
	  DROP_MODE=flat DROP_DB=$(abspath $(GRID_FLAT))/flat.odb DROP_SDC=$(abspath $(GRID_TOP_SDC)) \
	  DROP_TOP_COUNTS=$(abspath $(GRID_FLAT))/top.counts DROP_FEED=$(GRID_FEED_USED) DROP_LIMIT_PCT=2.0 \
	  DROP_TILE_MASTER=$(GRID_TILE) DROP_POWER=$(abspath $(GRID_DROP))/power.tcl \
	  DROP_REPORT=$(abspath $(GRID_DROP))/flat/flat_drop.rpt FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	  || status=1; \
	cat $(GRID_DROP)/flat/flat_drop.rpt 2>/dev/null || tail -n 20 $(GRID_DROP)/flat/flat_drop.log; \
	[ -s $(GRID_DROP)/power.tcl ] || { echo "FAIL flat grid: the flat analysis wrote no power of the levels"; exit 1; }; \
	$(call run_layout_script,scripts/flat_drop.tcl,$(GRID_DROP)/tile/tile_drop.log,\
	  DROP_MODE=tile DROP_LEFS="$(GRID_LEFS)" DROP_DEF=$(abspath $(GRID_TILE_DEF)) DROP_SDC=$(abspath $(GRID_TILE_SDC)) \
	  DROP_TOP_COUNTS=$(abspath $(GRID_FLAT))/top.counts DROP_LIMIT_PCT=1.2 \
	  DROP_TILE_MASTER=$(GRID_TILE) DROP_POWER=$(abspath $(GRID_DROP))/power.tcl \
	  DROP_FEED_TOML=$(abspath $(GRID_DROP))/tile/$(notdir $(GRID_TILE_FEED)) \
	  DROP_REPORT=$(abspath $(GRID_DROP))/tile/tile_drop.rpt FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	  || status=1; \
	cat $(GRID_DROP)/tile/tile_drop.rpt 2>/dev/null || tail -n 20 $(GRID_DROP)/tile/tile_drop.log; \
	$(call run_layout_script,scripts/flat_drop.tcl,$(GRID_DROP)/top/top_drop.log,\
	  DROP_MODE=top DROP_LEFS="$(GRID_LEFS) $(abspath $(GRID_TILE_LEF))" DROP_TILE_LIB=$(abspath $(GRID_TILE_LIB)) \
	  DROP_DEF=$(abspath $(GRID_TOP_DEF)) DROP_SDC=$(abspath $(GRID_TOP_SDC)) \
	  DROP_TOP_COUNTS=$(abspath $(GRID_FLAT))/top.counts DROP_FEED=$(GRID_FEED_USED) DROP_LIMIT_PCT=0.8 \
	  DROP_TILE_MASTER=$(GRID_TILE) DROP_POWER=$(abspath $(GRID_DROP))/power.tcl \
	  DROP_REPORT=$(abspath $(GRID_DROP))/top/top_drop.rpt FLOW_HOME=$(FLOW_HOME) DESIGN_ROOT=$(CURDIR)) \
	  || status=1; \
	cat $(GRID_DROP)/top/top_drop.rpt 2>/dev/null || tail -n 20 $(GRID_DROP)/top/top_drop.log; \
	echo "Summary"; \
	grep -h '^PASS drop\|^FAIL\|share of' $(GRID_DROP)/flat/flat_drop.rpt $(GRID_DROP)/tile/tile_drop.rpt \
	  $(GRID_DROP)/top/top_drop.rpt 2>/dev/null; \
	exit $$status

# The tile's feed points for the sign-off command's drop check, the
# crossings that the last check-flat-drop found. The tile's sign-off
# configuration includes the file, so it must follow every change of
# either level's grid or of the tiles' places.
GRID_TILE_FEED ?= signoff/dcmp_decoder_feed.toml

tile-feed:
	@[ -s $(GRID_DROP)/tile/$(notdir $(GRID_TILE_FEED)) ] || \
	  { echo "FAIL tile feed: no $(GRID_DROP)/tile/$(notdir $(GRID_TILE_FEED)); run make check-flat-drop first"; exit 1; }
	cp $(GRID_DROP)/tile/$(notdir $(GRID_TILE_FEED)) $(GRID_TILE_FEED)
	grep -c '"M8"' $(GRID_TILE_FEED)

# Rule report over the whole block: reserved tracks on the block's grid,
# padding and the clock trunk's layers, inside the tiles too, with each
# level's figures
check-block-rules: THREADS = $(GRID_THREADS)
check-block-rules: flat-view
	mkdir -p $(GRID_RULES)
	$(call run_layout_script,scripts/rule_report.tcl,$(GRID_RULES)/rule_report.log,\
	  CHECK_DB=$(abspath $(GRID_FLAT))/flat.odb CHECK_LEVELS=$(abspath $(GRID_FLAT))/levels.txt \
	  CHECK_REPORT=$(abspath $(GRID_RULES))/rule_report.rpt DESIGN_ROOT=$(CURDIR)) \
	  || { cat $(GRID_RULES)/rule_report.rpt 2>/dev/null || cat $(GRID_RULES)/rule_report.log; exit 1; }
	cat $(GRID_RULES)/rule_report.rpt
