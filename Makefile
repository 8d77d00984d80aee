# Aracari-LZC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
export PYTHON ?= python3
BUILD := build
CONFIG := signoff/aracari_lzc.toml
HANDOFF_POWER := $(BUILD)/flow/handoff/aracari_lzc.power.rpt

include tools/tools.mk
-include tools/sim.mk
-include tools/power.mk
include flow/flow.mk

.PHONY: all test model-test cases signoff-ci gating signoff final-checks clean

all: handoff route-picture $(HANDOFF_POWER)

# Power report of the hand-off netlist and SPEF, beside them in the hand-off folder
# The analysis runs in a new make, because the power fragment picks its netlist when it is read, which
# can be before the hand-off netlist exists.
$(HANDOFF_POWER): handoff
	$(MAKE) --no-print-directory $(BUILD)/power/report.txt \
		POWER_NETLIST=$(BUILD)/flow/handoff/aracari_lzc.v POWER_SPEF=$(BUILD)/flow/handoff/aracari_lzc.spef
	cmp -s $(BUILD)/power/report.txt $@ || cp $(BUILD)/power/report.txt $@
	@echo "power: $@"

# Model and script tests
model-test:
	$(PYTHON) -m pytest -q -s tests/model tests/flow

# Bench vectors, regenerated from the model
cases:
	$(PYTHON) scripts/make_cases.py

# Sign-off groups that need only the sources
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Share of flops behind clock gates
GATING_NETLIST ?= $(BUILD)/flow/place/aracari_lzc.v
gating: $(GATING_NETLIST)
	$(PYTHON) scripts/gating_share.py $(GATING_NETLIST)

# Everything CI runs, in order
test: model-test signoff-ci place equivalence early check-floorplan gating reset-check scan-shift reset-order
	@echo "test: all steps passed"

# Sign-off of the finished layout, then the project's own checks of what it leaves out
signoff: all
	signoff run $(CONFIG) --out $(BUILD)/signoff/aracari_lzc; status=$$?; $(MAKE) final-checks && exit $$status

FINAL_NETLIST := $(BUILD)/flow/finish/aracari_lzc.v
final-checks: all
	$(MAKE) check-floorplan
	$(MAKE) gating GATING_NETLIST=$(FINAL_NETLIST)
	$(MAKE) reset-check RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) reset-order
	$(MAKE) power

clean:
	rm -rf $(BUILD)/*
