# ----------------------------------------------------------------------------
# Makefile  Census and edge bench builds of the top, RTL only
# ----------------------------------------------------------------------------

ROOT    := $(abspath ..)
DESIGN  ?= design.json
NAME    := $(basename $(notdir $(DESIGN)))
BUILD   ?= $(ROOT)/build/census/$(NAME)
THREADS ?= 4
PERIOD  ?= 0.9

# Sources and defines of the design description, whose defines set the
# decoder count of the RTL and of the bench alike
RTL     := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/$(DESIGN)'))['files']))"))
DEFINES := $(shell python3 -c "import json; defines = json.load(open('$(ROOT)/$(DESIGN)')).get('defines') or {}; print(' '.join(f'-D{key}={value}' for key, value in defines.items()))")
MODELS  := $(wildcard $(ROOT)/tb/models/*.sv) $(ROOT)/tests/sim/ICGx1_ASAP7_75t_L.sv
BENCH   := $(ROOT)/tb/bench_pkg.sv $(ROOT)/tb/decoder_census.sv $(ROOT)/tb/chameleon_dcmp_tb.sv

.PHONY: census build edge

# The run must end with BENCH PASS and print the census
census: build
	cd $(ROOT) && $(BUILD)/Vchameleon_dcmp_tb +test=workload +period_ns=$(PERIOD) | tee $(BUILD)/workload.log
	grep -v '^- ' $(BUILD)/workload.log | tail -n 1 | grep -qx 'BENCH PASS'
	grep -q '^FIGURE census_window_cycles ' $(BUILD)/workload.log

build: $(BUILD)/Vchameleon_dcmp_tb

$(BUILD)/Vchameleon_dcmp_tb: $(ROOT)/$(DESIGN) $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --timescale 1ns/1ps --build-jobs $(THREADS) --top-module chameleon_dcmp_tb \
	  --x-initial unique --x-assign unique -DDCMP_CENSUS $(DEFINES) \
	  -Mdir $(BUILD) $(MODELS) $(RTL) $(BENCH)

# Edge bench, each of its runs alone; every run must end with BENCH PASS
EDGE_BUILD := $(ROOT)/build/edge/$(NAME)
EDGE_BENCH := $(ROOT)/tb/bench_pkg.sv $(ROOT)/tb/chameleon_dcmp_edge_tb.sv
EDGE_RUNS  := fault_causes reset_entry interleave

edge: $(EDGE_BUILD)/Vchameleon_dcmp_edge_tb
	cd $(ROOT) && status=0; \
	for run in $(EDGE_RUNS); do \
	  $(EDGE_BUILD)/Vchameleon_dcmp_edge_tb +test=$$run +period_ns=$(PERIOD) > $(EDGE_BUILD)/$$run.log 2>&1; \
	  grep -h '^FIGURE' $(EDGE_BUILD)/$$run.log; \
	  if [ "$$(grep -v '^- ' $(EDGE_BUILD)/$$run.log | tail -n 1)" = 'BENCH PASS' ] \
	     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(EDGE_BUILD)/$$run.log; then \
	    echo "$$run: BENCH PASS"; \
	  else \
	    echo "$$run: failed (see $(EDGE_BUILD)/$$run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

$(EDGE_BUILD)/Vchameleon_dcmp_edge_tb: $(ROOT)/$(DESIGN) $(RTL) $(MODELS) $(EDGE_BENCH)
	mkdir -p $(EDGE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --timescale 1ns/1ps --build-jobs $(THREADS) --top-module chameleon_dcmp_edge_tb \
	  --x-initial unique --x-assign unique $(DEFINES) \
	  -Mdir $(EDGE_BUILD) $(MODELS) $(RTL) $(EDGE_BENCH)
