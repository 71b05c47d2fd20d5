# ----------------------------------------------------------------------------
# Makefile  Reorder buffer unit test, run from the repository root
# ----------------------------------------------------------------------------

BUILD     ?= build/unit/reorder
DECODERS  ?= 4
THREADS   ?= 2
SEEDS     ?= 1 2 3 4 5 6 7 8
BINARY    := $(BUILD)/decoders$(DECODERS)/tb_reorder_buffer
FILES     := tests/unit/reorder/files.f
SOURCES   := $(shell cat $(FILES))

.PHONY: all build directed random

all: directed random

build: $(BINARY)

$(BINARY): $(SOURCES) $(FILES)
	mkdir -p $(BUILD)/decoders$(DECODERS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb -GN=$(DECODERS) -j $(THREADS) \
	  --Mdir $(BUILD)/decoders$(DECODERS) -o tb_reorder_buffer -f $(FILES)

# Each run must end with BENCH PASS
directed: $(BINARY)
	@for test in throughput pages streaming page_end_hold; do \
	  $(BINARY) +test=$$test > $(BUILD)/decoders$(DECODERS)/$$test.log 2>&1; \
	  grep -q '^BENCH PASS' $(BUILD)/decoders$(DECODERS)/$$test.log || { tail -5 $(BUILD)/decoders$(DECODERS)/$$test.log; exit 1; }; \
	  echo "$$test: `grep -h '^FIGURE' $(BUILD)/decoders$(DECODERS)/$$test.log | tr '\n' ' '`"; \
	done

random: $(BINARY)
	@for seed in $(SEEDS); do \
	  for ready in 100 70 30; do \
	    log=$(BUILD)/decoders$(DECODERS)/random_$${seed}_$${ready}.log; \
	    $(BINARY) +test=random +seed=$$seed +ready=$$ready +chunks=300 > $$log 2>&1; \
	    grep -q '^BENCH PASS' $$log || { tail -5 $$log; exit 1; }; \
	  done; \
	done
	@echo "random: seeds $(SEEDS), ready 100 70 30 percent, all passed"
