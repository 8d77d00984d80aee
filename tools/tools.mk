# Tool commands for the flow

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
TOOL_THREADS := 4

SYNTHESIS := gatesyn
# A product with macros or constraints of its own has its own synthesis script and equivalence job
SYNTHESIS_SCRIPT := $(firstword $(wildcard tools/synth_$(VARIANT).tcl) tools/synth.tcl)
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

ROUTER := laypnr -threads $(TOOL_THREADS) -exit -no_splash
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)

# Hold repair on the routed layout: pad only the ends under the margin, and move no placed cell
ROUTED_HOLD_OPTIONS := -hold_missed_only -skip_cell_moves

EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := $(firstword $(wildcard tools/eqcheck_$(VARIANT).yaml) tools/eqcheck.yaml)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
REMOVE_SCAN_PORTS := $(PYTHON) tools/remove_scan_ports.py

PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS)

# synthesis OUTPUT_DIR SOURCES
synthesis = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) > $(1)/synthesis.log 2>&1 || { tail -n 30 $(1)/synthesis.log; exit 1; }; \
	grep -E 'FLOW-040|PROOF-001' $(1)/synthesis.log || true

# router SCRIPT LOG: the full log goes to the file, the script's own lines to the console
router = $(ROUTER) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; grep -E '^[a-z ]+: ' $(2) || true

# reference OUTPUT SOURCES: the RTL without the scan outputs, for the equivalence check
reference = $(SYNTHESIS) ref --top aracari_lzc --threads $(TOOL_THREADS) \
	--lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(SRAM_MASTERS),--lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(2)

# equivalence JOB_DIR: run in the job's own folder, inputs one folder below
equivalence = (cd $(1) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1) || { tail -n 30 $(1)/equivalence.log; exit 1; }

# Cells of each unit: synthesis with every module kept, logic still optimised across the borders
UNIT_SIZES_BUILD := $(BUILD)/unit_sizes
ifeq ($(VARIANT),b1024)
UNIT_MODULES := lzc_loader lzc_lifting lzc_dmax lzc_coder lzc_packer lzc_sequencer lzc_store \
	lzc_control lzc_crossing lzc_reset_sync lzc_clock_gate lzc_sram_256x64 lzc_sram_256x32
else
UNIT_MODULES := lzc_loader lzc_lifting lzc_dmax lzc_coder lzc_packer lzc_sequencer lzc_bank \
	lzc_control lzc_crossing lzc_reset_sync lzc_sram_256x64 lzc_sram_256x32
endif
UNIT_FLAT_CELLS = $(wildcard $(FLOW_BUILD)/synth/cells.txt)

.PHONY: unit-sizes
unit-sizes:
	@test -n "$(RTL_FILES)" || { echo "unit-sizes: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(UNIT_SIZES_BUILD)
	@rm -f $(UNIT_SIZES_BUILD)/*.txt $(UNIT_SIZES_BUILD)/synthesis.log
	@echo "unit-sizes: synthesis with the hierarchy kept"
	SYNTH_BY_UNIT=1 timeout 900 $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(UNIT_SIZES_BUILD) $(RTL_FILES) > $(UNIT_SIZES_BUILD)/synthesis.log 2>&1 \
		|| { tail -n 30 $(UNIT_SIZES_BUILD)/synthesis.log; echo "unit-sizes: synthesis failed"; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(UNIT_SIZES_BUILD)/synthesis.log
	$(PYTHON) tools/unit_sizes.py --cells $(UNIT_SIZES_BUILD)/cells.txt --results $(UNIT_SIZES_BUILD)/results.txt \
		--top aracari_lzc --units $(UNIT_MODULES) --sources $(RTL_FILES) --macros $(SRAM_MASTERS) \
		$(if $(UNIT_FLAT_CELLS),--flat $(UNIT_FLAT_CELLS)) --out $(UNIT_SIZES_BUILD)/units.txt
