# Aracari-LZC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
export PYTHON ?= python3

# Product: the standard outline, the compact derivative (make VARIANT=compact) or the b1024 derivative (make
# VARIANT=b1024), each in its own build folder and sign-off configuration. Bars of the power report beside the
# specification's ratios: the idle and half-load ratios in percent, and the full-load standard-cell power in mW.
# The standard's is 113.0 pJ a core cycle of release 1.3 plus 10%, and the compact derivative's is the
# standard's figure at release 1.4. Each product's ECO of release 1.6 is held within 0.5% of that product's
# release 1.5 figure (16.206 and 16.095 mW). The b1024 derivative has its own RTL, design description and
# constraints at 115 MHz, the specification's power bar of 13.61 mW, and no ECO.
export VARIANT ?= standard
DESIGN := design.json
CONSTRAINTS := constraints
ifeq ($(VARIANT),standard)
BUILD := build
CONFIG := signoff/aracari_lzc.toml
POWER_BARS := --idle-max-pct 4 --half-max-pct 56 --full-max-mw 17.40
ECO_POWER_BARS := --idle-max-pct 4 --half-max-pct 56 --full-max-mw 16.28
ECO_CONFIG := signoff/aracari_lzc_eco.toml
ABSTRACT_CHECKS := compare-abstract
else ifeq ($(VARIANT),compact)
BUILD := build/compact
CONFIG := signoff/aracari_lzc_compact.toml
POWER_BARS := --idle-max-pct 4 --half-max-pct 56 --full-max-mw 16.21
ECO_POWER_BARS := --idle-max-pct 4 --half-max-pct 56 --full-max-mw 16.17
ECO_CONFIG := signoff/aracari_lzc_compact_eco.toml
ABSTRACT_CHECKS := compare-standard pin-order
else ifeq ($(VARIANT),b1024)
BUILD := build/b1024
CONFIG := signoff/aracari_lzc_b1024.toml
DESIGN := b1024/design.json
CONSTRAINTS := b1024/constraints
POWER_BARS := --idle-max-pct 4 --half-max-pct 56 --full-max-mw 13.61
ABSTRACT_CHECKS := compare-standard pin-order
else
$(error VARIANT is standard, compact or b1024, not $(VARIANT))
endif
SETTINGS_FILES := flow/settings.tcl $(if $(filter-out standard,$(VARIANT)),flow/$(VARIANT).tcl)
SETTINGS_ARGS := $(foreach file,$(SETTINGS_FILES),--settings $(file))
HANDOFF_POWER := $(BUILD)/flow/handoff/aracari_lzc.power.rpt

include tools/tools.mk
-include tools/sim.mk
-include tools/power$(if $(filter b1024,$(VARIANT)),_b1024).mk
-include tools/held_budget.mk
-include tools/b1024.mk
include flow/flow.mk
include flow/abstract.mk
ifneq ($(VARIANT),b1024)
include eco/eco.mk
endif
-include flow/extra_checks.mk
include tests/proofs/proofs.mk

# The b1024 derivative is built with release 1.6's control unit in its RTL, so it has no metal-only ECO
ifeq ($(VARIANT),b1024)
NO_ECO_TARGETS := eco eco-rtl eco-synth eco-route eco-finish eco-equivalence eco-handoff eco-power eco-picture \
	eco-views eco-final-checks frozen-views
.PHONY: $(NO_ECO_TARGETS)
$(NO_ECO_TARGETS):
	@echo "$@: the b1024 derivative has no ECO; its RTL already carries release 1.6's control unit"; exit 1
eco-margins eco-drc-extra: eco-rtl
endif

.PHONY: all test model-test cases signoff-ci signoff-ci-eco gating spares signoff signoff-record signoff-record-eco margins final-checks clean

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

# The workload run at BUDGET 16,484, bit 14 set, from vectors written beside the bench's logs. Every
# workload tile is shorter, so the design sends each one whole, and a budget without bit 14 cuts it at
# 100 bytes.
BUDGET_CASES = $(TB_BUILD)/cases-budget

.PHONY: bench-budget
bench-budget:
	@mkdir -p $(BUDGET_CASES)
	@$(PYTHON) scripts/make_cases.py --budget 16484 --out $(BUDGET_CASES) > $(BUDGET_CASES)/make_cases.log \
		|| { tail -n 20 $(BUDGET_CASES)/make_cases.log; exit 1; }
	@echo "bench-budget: vectors at BUDGET 16484 in $(BUDGET_CASES)"
	@$(MAKE) --no-print-directory bench-run BENCH_RUN=+test=workload:+cases=$(BUDGET_CASES)

# Sign-off groups that need only the sources
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Sign-off's source checks of the ECO's configuration, on the patched copy of the RTL and the bench
signoff-ci-eco: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff-ci

# Share of flops behind clock gates
GATING_NETLIST ?= $(BUILD)/flow/place/aracari_lzc.v
gating: $(GATING_NETLIST)
	$(PYTHON) scripts/gating_share.py $(GATING_NETLIST)

# Spare cells: each cluster's mix, inputs on its tie cells, outputs open
SPARES_NETLIST ?= $(BUILD)/flow/place/aracari_lzc.v
SPARES_DEF ?= $(BUILD)/flow/place/aracari_lzc.def
SPARES_USED ?=
spares: $(SPARES_NETLIST) $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $(SPARES_NETLIST) $(SETTINGS_ARGS) --synth $(BUILD)/flow/synth/aracari_lzc.v \
		--def $(SPARES_DEF) \
		$(foreach spare,$(SPARES_USED),--used $(spare)) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),--lef $(KIT_DIR)/sg13g2_sram/lef/$(master).lef)

# Everything CI runs, in order, then the derivative's placement and its floorplan and early checks
test: model-test signoff-ci place equivalence early check-floorplan gating spares reset-check scan-shift reset-order gate-activity unit-clocks \
	bench-budget lockstep mutant-tests short-reset framing-holdoff toggle-hold signoff-ci-eco held-budget lockstep-eco
	$(MAKE) --no-print-directory VARIANT=compact place early check-floorplan spares
	$(MAKE) --no-print-directory VARIANT=b1024 signoff-ci-b1024 place equivalence early check-floorplan gating spares \
		reset-order gate-activity unit-clocks-b1024 store-b1024 held-budget-b1024 lockstep-b1024 mutant-tests-b1024
	@echo "test: all steps passed"

# Sign-off's source checks of the b1024 derivative: its RTL and the locked bench
.PHONY: signoff-ci-b1024
signoff-ci-b1024:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci

# Sign-off of the three products and of the standard's and compact's ECOs: each layout built, then each ECO on its
# product, then each signed off at the release bars with the project's own checks of what sign-off leaves out and
# the margin of every judged class. The products run side by side, each in its own build folder, then the ECO's
# proofs, directed bench and lockstep on the patched RTL, then the b1024 derivative's proofs, held-write bench and
# lockstep against release 1.6, and every step runs even if one before it fails.
signoff:
	$(MAKE) --no-print-directory -j3 all-standard all-compact all-b1024
	$(MAKE) --no-print-directory -j2 eco-standard eco-compact
	$(MAKE) --no-print-directory -k -j3 signoff-standard signoff-compact signoff-b1024; status=$$?; \
	$(MAKE) --no-print-directory proofs-eco held-budget lockstep-eco || status=1; \
	$(MAKE) --no-print-directory VARIANT=b1024 proofs-b1024 held-budget-b1024 lockstep-b1024 || status=1; \
	echo "signoff: three products and two ECOs $$( [ $$status -eq 0 ] && echo passed || echo "did not pass" )"; exit $$status

.PHONY: signoff-standard signoff-compact
signoff-standard signoff-compact: signoff-%:
	status=0; $(MAKE) --no-print-directory VARIANT=$* signoff-product > $(if $(filter standard,$*),build,build/$*)/signoff-product.log 2>&1 \
		|| status=1; tail -n 3 $(if $(filter standard,$*),build,build/$*)/signoff-product.log; \
	$(MAKE) --no-print-directory VARIANT=$* signoff-eco > $(if $(filter standard,$*),build,build/$*)/signoff-eco.log 2>&1 \
		|| status=1; tail -n 3 $(if $(filter standard,$*),build,build/$*)/signoff-eco.log; exit $$status

# The b1024 derivative has no ECO
.PHONY: signoff-b1024
signoff-b1024:
	status=0; $(MAKE) --no-print-directory VARIANT=b1024 signoff-product > build/b1024/signoff-product.log 2>&1 \
		|| status=1; tail -n 3 build/b1024/signoff-product.log; exit $$status

.PHONY: all-standard all-compact all-b1024 eco-standard eco-compact signoff-product signoff-eco eco-margins
all-standard all-compact all-b1024: all-%:
	$(MAKE) --no-print-directory VARIANT=$* all

eco-standard eco-compact: eco-%:
	$(MAKE) --no-print-directory VARIANT=$* eco

SIGNOFF_OUT := $(BUILD)/signoff/aracari_lzc
signoff-product: all
	signoff run $(CONFIG) --release --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) final-checks 2>&1 | tee $(BUILD)/signoff/final-checks.log; checks=$${PIPESTATUS[0]}; \
	$(MAKE) margins; margins=$$?; \
	echo "signoff: $(VARIANT): sign-off $$status, own checks $$checks, margins $$margins (0 passes)"; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$margins -eq 0

ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))
signoff-eco: eco
	@mkdir -p $(BUILD)/signoff
	signoff run $(ECO_CONFIG) --release --out $(ECO_SIGNOFF_OUT); status=$$?; \
	$(MAKE) eco-final-checks 2>&1 | tee $(BUILD)/signoff/eco-final-checks.log; checks=$${PIPESTATUS[0]}; \
	$(MAKE) eco-margins; margins=$$?; \
	echo "signoff: $(VARIANT) ECO: sign-off $$status, own checks $$checks, margins $$margins (0 passes)"; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$margins -eq 0

# Figures of a sign-off run without the release bars, written to runs/signoff.csv for the record check
signoff-record: all
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/record

signoff-record-eco: eco
	signoff run $(ECO_CONFIG) --record --out $(BUILD)/signoff/record-eco

SETTING = $(shell $(PYTHON) scripts/flow_settings.py $(SETTINGS_ARGS) $(1))
margins:
	$(PYTHON) scripts/margin_table.py --report $(SIGNOFF_OUT)/report.json --checks $(BUILD)/signoff/final-checks.log \
		--power $(HANDOFF_POWER) --target-utilization $(call SETTING,target_utilization) \
		--utilization-tolerance $(call SETTING,utilization_tolerance) --out $(BUILD)/signoff/margins.rst

eco-margins:
	$(PYTHON) scripts/margin_table.py --report $(ECO_SIGNOFF_OUT)/report.json --checks $(BUILD)/signoff/eco-final-checks.log \
		--power $(ECO_POWER) --target-utilization $(call SETTING,target_utilization) \
		--utilization-tolerance $(call SETTING,utilization_tolerance) --out $(BUILD)/signoff/margins_eco.rst

FINAL_NETLIST := $(BUILD)/flow/finish/aracari_lzc.v
final-checks: all
	$(MAKE) check-floorplan
	$(MAKE) gating GATING_NETLIST=$(FINAL_NETLIST)
	$(MAKE) spares SPARES_NETLIST=$(FINAL_NETLIST) SPARES_DEF=$(BUILD)/flow/finish/aracari_lzc.def
	for target in $(ABSTRACT_CHECKS); do $(MAKE) $$target || exit 1; done
	$(MAKE) straps
	$(MAKE) reset-check RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) reset-order
	$(MAKE) short-reset-netlist SHORT_RESET_NETLIST=$(FINAL_NETLIST) SHORT_RESET_EXPECT=pass
	$(MAKE) framing-holdoff
	$(MAKE) power

# The three products' routed layouts side by side at one scale, from their own build folders; the die widths
# are die_width of each product's settings
PRODUCTS_PICTURE ?= build/route_products.png
.PHONY: products-picture
products-picture:
	$(or $(PYTHON_EXE),python3) scripts/products_picture.py --scale 0.6 \
		--picture build/flow/route_picture/aracari_lzc.png:1200 \
		--picture build/compact/flow/route_picture/aracari_lzc.png:1090 \
		--picture build/b1024/flow/route_picture/aracari_lzc.png:1020 --out $(PRODUCTS_PICTURE)

clean:
	rm -rf $(BUILD)/*
