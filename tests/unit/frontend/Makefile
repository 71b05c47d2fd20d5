# ----------------------------------------------------------------------------
# Makefile  Unit test of the tag front end
# ----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/frontend
THREADS ?= 2
SEED    ?= 1

SOURCES := $(ROOT)/rtl/dcmp_pkg.sv \
           $(ROOT)/tb/models/fakeram7_64x256.sv \
           $(ROOT)/rtl/dcmp_sram_64x256.sv \
           $(ROOT)/rtl/dcmp_tag_frontend.sv \
           $(ROOT)/tests/unit/frontend/dcmp_tag_frontend_tb.sv

.PHONY: test build

test: build
	$(BUILD)/Vdcmp_tag_frontend_tb +seed=$(SEED)

build: $(BUILD)/Vdcmp_tag_frontend_tb

$(BUILD)/Vdcmp_tag_frontend_tb: $(SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --build-jobs $(THREADS) --top-module dcmp_tag_frontend_tb \
	  -Mdir $(BUILD) $(SOURCES)
