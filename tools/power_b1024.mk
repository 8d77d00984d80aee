# Power ratios from gate-level activity, b1024 derivative

# The analysis of tools/power.mk with the derivative's design description, bench list, constraints and macros

POWER_BUILD := $(BUILD)/power
POWER_REPORT := $(POWER_BUILD)/report.txt
POWER_RUNS := workload half_load idle
POWER_JOBS := 3
POWER_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

# The routed netlist once it exists, else the placed one, with its SPEF when there is one
POWER_ROUTED := $(BUILD)/flow/handoff/aracari_lzc.v
POWER_NETLIST ?= $(if $(wildcard $(POWER_ROUTED)),$(POWER_ROUTED),$(BUILD)/flow/place/aracari_lzc.v)
POWER_SPEF ?= $(wildcard $(basename $(POWER_NETLIST)).spef)
POWER_DEF ?= $(basename $(POWER_NETLIST)).def
POWER_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Kit views at the typical corner
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LEFS = $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(POWER_KIT)/sg13g2_sram/lef/$(master).lef)
POWER_LIBS = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach master,$(SRAM_MASTERS),$(POWER_KIT)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)

POWER_RTL_SIM := poppy sim -f $(BENCH_LIST) --top aracari_lzc_tb --threads 1 --build-threads 1 --cache $(POWER_BUILD)/poppy-cache
POWER_GATE_SIM := poppy sim -f $(POWER_BUILD)/gate.f --top power_tb --threads 1 --build-threads 1 --cache $(POWER_BUILD)/poppy-cache
POWER_CELL_MODELS := $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Inputs whose content decides a rerun: the design, the bench and its vectors, the kit views and the tools
POWER_BENCH_FILES = $(shell grep -v '^+' $(BENCH_LIST) | sed 's|^\$$PDK_ROOT|$(PDK_ROOT)|')
POWER_INPUTS = $(POWER_NETLIST) $(or $(POWER_SPEF),$(POWER_DEF) $(POWER_RC)) \
	$(BENCH_LIST) $(POWER_BENCH_FILES) tb/power_tb.sv $(sort $(wildcard tests/cases/*)) $(DESIGN) \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(POWER_LEFS) $(POWER_LIBS) $(CONSTRAINTS)/aracari_lzc.func.sdc $(CONSTRAINTS)/aracari_lzc.sdc \
	scripts/power_ratios.py tools/power_b1024.mk
POWER_TOOLS = $(shell poppy --version 2>/dev/null) $(shell openroad -version 2>/dev/null)

.PHONY: power

# Judge the stored report, whether or not the analysis ran again
power: $(POWER_REPORT)
	@$(PYTHON) scripts/power_ratios.py verdict $< $(POWER_BARS)

# The sums file is rewritten only when the content of an input changes, so its date starts a rerun.
$(POWER_BUILD)/inputs.sha256: FORCE $(BENCH_LIST)
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_INPUTS) && echo "$(POWER_TOOLS)"; } > $@.new \
	  || { rm -f $@.new; echo "power: an input of the analysis is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; echo "power: inputs unchanged"; \
	  else mv $@.new $@; echo "power: inputs changed"; fi

$(POWER_REPORT): $(POWER_BUILD)/inputs.sha256
	@test -n "$(SRAM_MASTERS)" || { echo "power: SRAM_MASTERS is not set"; exit 1; }
	@mkdir -p $(POWER_BUILD)/design
	@date +%s > $(POWER_BUILD)/start
	@rm -f $@ $(POWER_BUILD)/*.vcd $(POWER_BUILD)/*.log $(POWER_BUILD)/windows.txt

	@# Copy the netlist and its parasitics, since the flow may rewrite them during the runs
	@rm -f $(POWER_BUILD)/design/*
	cp $(POWER_NETLIST) $(POWER_BUILD)/design/aracari_lzc.v
	$(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_BUILD)/design/aracari_lzc.spef,cp $(POWER_DEF) $(POWER_BUILD)/design/aracari_lzc.def)

	@# Take the windows from the RTL runs of the bench
	@echo "power: RTL runs for the window figures"
	@printf '%s\n' $(POWER_RUNS) | xargs -P $(POWER_JOBS) -I {} sh -c \
	  '$(POWER_RTL_SIM) +test={} +period_ns=$(POWER_PERIOD) > $(POWER_BUILD)/rtl-{}.log 2>&1' \
	  || { echo "power: an RTL run failed, see $(POWER_BUILD)/rtl-*.log"; exit 1; }
	$(PYTHON) scripts/power_ratios.py windows --workload $(POWER_BUILD)/rtl-workload.log \
	  --half-load $(POWER_BUILD)/rtl-half_load.log --idle $(POWER_BUILD)/rtl-idle.log --out $(POWER_BUILD)/windows.txt

	@# Dump each window from the gate-level netlist
	@grep -v $(NOT_RTL) -e '_tb.sv$$' -e 'slgcp' $(BENCH_LIST) > $(POWER_BUILD)/gate.f
	@printf '%s\n' -nospecify $(POWER_CELL_MODELS)/sg13g2_udp.v $(POWER_CELL_MODELS)/sg13g2_stdcell.v \
	  $(POWER_BUILD)/design/aracari_lzc.v tb/aracari_lzc_tb.sv tb/power_tb.sv >> $(POWER_BUILD)/gate.f
	@echo "power: gate-level runs of $(POWER_NETLIST)"
	@grep -v '^#' $(POWER_BUILD)/windows.txt | xargs -P $(POWER_JOBS) -L 1 sh -c \
	  '$(POWER_GATE_SIM) +test=$$0 +period_ns=$(POWER_PERIOD) +dump_from_ns=$$1 +dump_to_ns=$$2 \
	  +dump_file=$(POWER_BUILD)/$$0.vcd > $(POWER_BUILD)/gate-$$0.log 2>&1' \
	  || { echo "power: a gate-level run failed, see $(POWER_BUILD)/gate-*.log"; exit 1; }

	@# Power of each window and the ratios. A ratio over its limit still leaves a finished report, which
	@# the power target judges, so only a missing report fails here.
	$(PYTHON) scripts/power_ratios.py report --netlist $(POWER_BUILD)/design/aracari_lzc.v --netlist-source $(POWER_NETLIST) \
	  $(if $(POWER_SPEF),--spef $(POWER_BUILD)/design/aracari_lzc.spef --spef-source $(POWER_SPEF),--def $(POWER_BUILD)/design/aracari_lzc.def --rc $(POWER_RC)) \
	  $(foreach lef,$(POWER_LEFS),--lef $(lef)) $(foreach lib,$(POWER_LIBS),--liberty $(lib)) \
	  --sdc $(CONSTRAINTS)/aracari_lzc.func.sdc --windows $(POWER_BUILD)/windows.txt \
	  $(foreach run,$(POWER_RUNS),--activity $(run)=$(POWER_BUILD)/$(run).vcd --sim-log $(run)=$(POWER_BUILD)/gate-$(run).log) \
	  --macros 4 --jobs $(POWER_JOBS) --work $(POWER_BUILD)/analysis --out $@; \
	  echo "power: $$(( $$(date +%s) - $$(cat $(POWER_BUILD)/start) )) s"; test -s $@
