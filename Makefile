# Aracari-LZC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
export PYTHON ?= python3
BUILD := build
CONFIG := signoff/aracari_lzc.toml

include tools/tools.mk
-include tools/sim.mk
include flow/flow.mk

.PHONY: all test model-test cases signoff-ci gating signoff clean

all: place

# Model and script tests
model-test:
	$(PYTHON) -m pytest -q -s tests/model tests/flow

# Bench vectors, regenerated from the model
cases:
	$(PYTHON) scripts/make_cases.py

# Sign-off groups that need only the sources
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Share of flops behind clock gates in the placed netlist
gating: place
	$(PYTHON) scripts/gating_share.py $(BUILD)/flow/place/aracari_lzc.v

# Everything CI runs, in order
test: model-test signoff-ci place equivalence early check-floorplan gating reset-check scan-shift
	@echo "test: all steps passed"

clean:
	rm -rf $(BUILD)/*
