# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the block
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
CONFIG       := signoff/chameleon_dcmp.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
PYTHON       ?= python3
CHECK_BUILD  ?= build

.PHONY: all ci test-model cases bench bench-four-state mutants early check-slack check-reset check-gating check-scan check-scan-final model signoff handoff clean \
        bench-four mutants-four bench-tile bench-edge bench-edge-four signoff-four overview-four check-slack-level check-reset-four check-gating-four equivalence-synth equivalence-grt ci-released \
        ci-four ci-tile-place ci-tile-placed ci-tile ci-tile-proof ci-top-place ci-top-placed ci-top

all: ci

# Functional checks
test-model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) -m model.make_cases --out tests/cases

# The goals stay with the whole sign-off run, since the outline's goal needs
# the layout's checks
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

bench-four-state:
	bash tools/second_simulator.sh build/four_state

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# The four-decoder derivative, whose bench also tests the tile where it stands
bench-four:
	signoff run signoff/chameleon_dcmp4.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench_four

mutants-four:
	signoff run signoff/chameleon_dcmp4.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants_four

# The edge bench's runs alone, at each decoder count, outside the sign-off
# command, which runs that bench only in its coverage and mutation checks
bench-edge:
	$(MAKE) --no-print-directory -C tb edge DESIGN=design.json THREADS=$(SIGNOFF_JOBS)

bench-edge-four:
	$(MAKE) --no-print-directory -C tb edge DESIGN=designs/chameleon_dcmp4.json THREADS=$(SIGNOFF_JOBS)

bench-tile:
	signoff run signoff/dcmp_decoder.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench_tile

# Protocol model
model:
	MODEL_BUILD=$(CURDIR)/build/murphi bash model/murphi/run.sh

# Implementation stages
include Makefile.flow.mk

# Hand-off views for chip integration
include Makefile.handoff.mk

# Checks across the derivative's levels: flat timing and skew, the flat grid,
# the rule report of the whole block, scan shift, floorplan targets and the
# tile's netlists in the second simulator
-include Makefile.levels.mk Makefile.grid.mk Makefile.scan.mk Makefile.gatesim.mk

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

check-slack: eco
	$(PYTHON) scripts/check_slack.py --reports $(FLOW_REPORTS)

# Four-state reset check of the RTL
check-reset:
	bash tools/reset_check.sh $(CHECK_BUILD)/check_reset

check-reset-four:
	RESET_DESIGN=designs/chameleon_dcmp4.json bash tools/reset_check.sh $(CHECK_BUILD)/check_reset_four

# Decoder clock gates against each tile's traffic, in the bench's runs
check-gating:
	GATING_DESIGN=design.json bash tools/gating_check.sh $(CHECK_BUILD)/check_gating

check-gating-four:
	GATING_DESIGN=designs/chameleon_dcmp4.json bash tools/gating_check.sh $(CHECK_BUILD)/check_gating_four

# Scan shift through every chain of the clock tree and of the final netlist
check-scan: cts
	SCAN_DB=$(FLOW_RESULTS)/4_cts.odb bash tools/scan_check.sh $(CHECK_BUILD)/check_scan

check-scan-final: final
	SCAN_DB=$(FLOW_RESULTS)/6_final.odb bash tools/scan_check.sh $(CHECK_BUILD)/check_scan_final

# Stage slack of a level against the open items. The scan_enable mode is
# timed only at a level with its own constraints for it, since the tile's
# scan_en is timed in that mode at the top, through the tile's model.
SLACK_STAGES ?= place

check-slack-level:
	$(PYTHON) scripts/check_slack.py --reports $(FLOW_REPORTS) --stages $(SLACK_STAGES) --level $(LEVEL) \
	  --scan-enable-stages "$(if $(wildcard $(LEVEL_CONSTRAINTS)/scan_enable.sdc),eco)"

# Continuous integration
#
# Groups side by side: the released block's bench, synthesis and proof, the
# derivative's bench with its mutation, coverage and clock gating checks, and
# the derivative's two levels through detailed routing and the repair on the
# routed database. The tile goes first, to its final database, since the top
# reads the views written from it, as in the whole sign-off run. Each level's
# placed checks and its equivalence proofs run beside its next stages, and
# each level keeps its pinned thread count.
CI_SLACK_STAGES = place,cts,grt,route,eco
CI_GROUPS       = ci-released ci-four ci-tile-placed ci-tile-proof ci-top-placed ci-top

ci: test-model
	$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) --output-sync=target $(CI_GROUPS)

# Equivalence to the RTL of a level's synthesized netlist, and of its
# database after global routing and its repair
equivalence-synth: synth
	$(call run_equivalence,$(FLOW_RESULTS)/1_synth.v,$(EQUIV_BUILD)/synth)

equivalence-grt: grt
	$(call run_equivalence,$(FLOW_RESULTS)/5_1_grt.odb,$(EQUIV_BUILD)/grt)

ci-released:
	$(MAKE) --no-print-directory -j 1 bench
	$(MAKE) --no-print-directory -j 1 LEVEL=chameleon_dcmp THREADS=4 synth equivalence-synth

ci-four:
	$(MAKE) --no-print-directory -j 1 SIGNOFF_JOBS=6 mutants-four
	$(MAKE) --no-print-directory -j 1 bench-tile
	$(MAKE) --no-print-directory -j 1 check-gating-four

# Tile: placement, its floorplan, pin access and early checks, then the
# routed stages with the routing and slack gates, the final database and the
# views for the top
ci-tile-place:
	$(MAKE) --no-print-directory -j 1 LEVEL=dcmp_decoder place

ci-tile-placed: ci-tile-place
	$(MAKE) --no-print-directory -j 1 LEVEL=dcmp_decoder check-floorplan check-pin-access check-early

# The views target picks the final database only where the final stage was
# current when make started, so it runs in a make of its own
ci-tile: ci-tile-place
	$(MAKE) --no-print-directory -j 1 LEVEL=dcmp_decoder eco check-route check-slack-level SLACK_STAGES=$(CI_SLACK_STAGES)
	$(MAKE) --no-print-directory -j 1 LEVEL=dcmp_decoder final
	$(MAKE) --no-print-directory -j 1 LEVEL=dcmp_decoder views

ci-tile-proof: ci-tile
	$(MAKE) --no-print-directory -j 1 LEVEL=dcmp_decoder equivalence

# Top on the tile's final views: the same steps, then the floorplan targets
# across both levels and the tracks of the tile's abstract
ci-top-place: ci-tile
	$(MAKE) --no-print-directory -j 1 LEVEL=chameleon_dcmp4 place

ci-top-placed: ci-top-place
	$(MAKE) --no-print-directory -j 1 LEVEL=chameleon_dcmp4 check-floorplan check-pin-access check-early
	$(MAKE) --no-print-directory -j 1 check-floorplan-levels check-tile-abstract

ci-top: ci-top-place
	$(MAKE) --no-print-directory -j 1 LEVEL=chameleon_dcmp4 eco check-route check-slack-level SLACK_STAGES=$(CI_SLACK_STAGES)
	$(MAKE) --no-print-directory -j 1 LEVEL=chameleon_dcmp4 equivalence

# Sign-off: every stage to the GDS, the sign-off command, then the project's
# own checks, each run whatever the others gave
OWN_CHECKS = check-floorplan check-drop check-route check-rules check-skew-final check-slack check-scan-final check-reset \
             check-gating

signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "Own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of the four-decoder derivative: the tile whole first, then the
# top, whose levels check reads the tile's run, then the own checks of each
# level and those across the levels, each run whatever the others gave
TILE_CONFIG       = signoff/dcmp_decoder.toml
TOP_CONFIG        = signoff/chameleon_dcmp4.toml
TILE_OWN_CHECKS   = check-route check-rules check-skew-final check-model
TOP_OWN_CHECKS    = check-route check-rules check-skew-final check-hops
LEVELS_OWN_CHECKS = check-flat-timing check-flat-skew check-flat-drop check-block-rules check-scan-top check-gatesim-tile \
                    check-floorplan-levels check-tile-abstract check-reset-four check-gating-four

signoff-four:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=dcmp_decoder final || exit 1; \
	$(MAKE) --no-print-directory LEVEL=dcmp_decoder views || exit 1; \
	signoff run $(TILE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory LEVEL=chameleon_dcmp4 final || exit 1; \
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(TILE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory LEVEL=dcmp_decoder $$check || { echo "Own check $$check of the tile failed"; status=1; }; \
	done; \
	for check in $(TOP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory LEVEL=chameleon_dcmp4 $$check || { echo "Own check $$check of the top failed"; status=1; }; \
	done; \
	for check in $(LEVELS_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "Own check $$check across the levels failed"; status=1; }; \
	done; \
	exit $$status

# Picture of the derivative's final layout for the README: the top's units,
# each tile's units drawn into its four places, the 44 SRAM macros and the
# clock trunks of both levels
OVERVIEW_FOUR      = doc/chameleon_dcmp4_overview.png
OVERVIEW_TOP_DEF  ?= build/chameleon_dcmp4/results/6_final.def
OVERVIEW_TILE_DEF ?= build/dcmp_decoder/results/6_final.def
OVERVIEW_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x256.lef fakeram_256x128.lef) \
                     build/dcmp_decoder/views/dcmp_decoder.lef

overview-four: $(OVERVIEW_FOUR)

$(OVERVIEW_FOUR): $(OVERVIEW_TOP_DEF) $(OVERVIEW_TILE_DEF) scripts/overview_picture.py
	$${PYTHON_EXE:-python3} scripts/overview_picture.py --def $(OVERVIEW_TOP_DEF) \
	  --block dcmp_decoder $(OVERVIEW_TILE_DEF) --width 800 --out $@ --lef $(OVERVIEW_LEFS)

clean:
	rm -rf build/*
