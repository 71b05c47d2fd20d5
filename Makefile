# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the block
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
CONFIG       := signoff/chameleon_dcmp.toml
SIGNOFF_JOBS ?= 4
PYTHON       ?= python3

.PHONY: all ci test-model cases bench mutants early model signoff clean

all: ci

# Functional checks
test-model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) -m model.make_cases --out tests/cases

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

# Protocol model
model:
	MODEL_BUILD=$(CURDIR)/build/murphi bash model/murphi/run.sh

# Implementation stages
-include Makefile.flow.mk

early:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# Continuous integration
ci: test-model mutants place check-floorplan early

# Sign-off
signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
