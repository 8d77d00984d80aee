# Testbench runs

BUILD ?= build
PYTHON ?= python3

DESIGN ?= design.json
TB_BUILD := $(BUILD)/tb
TB_TOP := aracari_lzc_tb
TB_JOBS := 4

# File lists of the bench and of the reset check, with the lines of RTL that a netlist run leaves out. The b1024
# derivative has a bench list of its own, and its reset check list is written from it.
ifeq ($(VARIANT),b1024)
BENCH_LIST := b1024/bench.f
RESET_LIST := $(TB_BUILD)/reset_check.f
NOT_RTL := -e '^rtl/' -e '^b1024/rtl/'
TB_SOURCES := $(BENCH_LIST) $(wildcard tb/*.sv tb/models/*.v rtl/*.sv b1024/rtl/*.sv)
else
BENCH_LIST := tb/bench.f
RESET_LIST := tb/reset_check.f
NOT_RTL := -e '^rtl/'
TB_SOURCES := tb/bench.f $(wildcard tb/*.sv tb/models/*.v rtl/*.sv)
endif

# One word a run, its plusargs joined by ':', and the clock period that sign-off appends
TB_RUNS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(a.replace(" ", ":") for a in d["bench"]["plusargs"]))')
TB_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

POPPY_SIM := poppy sim -f $(BENCH_LIST) --top $(TB_TOP) --threads 1 --build-threads 1 --cache $(TB_BUILD)/poppy-cache
VERILATOR_BENCH := $(TB_BUILD)/verilator/V$(TB_TOP)

# tb_runs COMMAND LOG_PREFIX: every run, TB_JOBS at a time, judged by its last line
# Verilator prints its own report lines, each starting with '- ', after the bench's last line.
define tb_runs
	@mkdir -p $(TB_BUILD)
	@rm -f $(TB_BUILD)/$(2)-summary.txt
	@echo $(TB_RUNS) | tr ' ' '\n' | xargs -P $(TB_JOBS) -I {} sh -c ' \
	  args=$$(echo "{}" | tr ":" " "); \
	  name=$$(echo "{}" | tr -d "+" | tr ":" ","); \
	  log=$(TB_BUILD)/$(2)-$$name.log; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk -v s=$$start -v e=$$(date +%s%N) "BEGIN {printf \"%.1f\", (e - s) / 1e9}"); \
	  if grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS"; then result=PASS; else result=FAIL; fi; \
	  printf "%-4s %-28s %6s s  %s\n" $$result $$name $$seconds $$log | tee -a $(TB_BUILD)/$(2)-summary.txt'
	@awk '{count[$$1]++} END {printf "%d passed, %d failed\n", count["PASS"], count["FAIL"]; exit count["FAIL"] > 0}' $(TB_BUILD)/$(2)-summary.txt
endef

ifeq ($(VARIANT),b1024)
$(RESET_LIST): $(BENCH_LIST)
	@mkdir -p $(@D)
	@{ grep -v -e '_tb.sv$$' $(BENCH_LIST); echo tb/reset_check_tb.sv; } > $@
endif

.PHONY: bench bench-verilator

# Four-state runs in the simulator, which compiles on each run
bench: $(TB_SOURCES)
	$(call tb_runs,$(POPPY_SIM),poppy)

# The same runs as sign-off builds them
$(VERILATOR_BENCH): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_JOBS) -f $(BENCH_LIST) --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/verilator > $(TB_BUILD)/verilator-build.log 2>&1 || { tail -n 30 $(TB_BUILD)/verilator-build.log; exit 1; }

bench-verilator: $(VERILATOR_BENCH)
	$(call tb_runs,$(VERILATOR_BENCH),verilator)

# Four-state reset check on the RTL and on the placed netlist: no output unknown in or after reset
RESET_NETLIST ?= $(BUILD)/flow/place/aracari_lzc.v
RESET_SIM := poppy sim --top reset_check_tb --threads 1 --build-threads 2 --cache $(TB_BUILD)/poppy-cache
CELL_MODELS := $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: reset-check
reset-check: $(RESET_NETLIST) $(RESET_LIST)
	@mkdir -p $(TB_BUILD)
	@grep -v $(NOT_RTL) -e '_tb.sv$$' -e 'slgcp' $(RESET_LIST) > $(TB_BUILD)/reset_netlist.f
	@printf '%s\n' -nospecify $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(RESET_NETLIST) tb/reset_check_tb.sv >> $(TB_BUILD)/reset_netlist.f
	@for view in rtl netlist; do \
	  if [ $$view = rtl ]; then list=$(RESET_LIST); else list=$(TB_BUILD)/reset_netlist.f; fi; \
	  $(RESET_SIM) -f $$list > $(TB_BUILD)/reset-$$view.log 2>&1; \
	  if tail -n 1 $(TB_BUILD)/reset-$$view.log | grep -qx "BENCH PASS"; then echo "reset-check: $$view PASS"; \
	  else echo "reset-check: $$view FAIL, see $(TB_BUILD)/reset-$$view.log"; exit 1; fi; \
	done

# Scan shift through every chain of the stitched netlist, lengths from the stitch report
SCAN_NETLIST ?= $(BUILD)/flow/place/aracari_lzc.v
SCAN_CHAINS ?= $(BUILD)/flow/place/scan_chains.txt

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(RESET_LIST)
	@mkdir -p $(TB_BUILD)
	@grep -v $(NOT_RTL) -e '_tb.sv$$' -e 'slgcp' $(RESET_LIST) > $(TB_BUILD)/scan_shift.f
	@printf '%s\n' -nospecify $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SCAN_NETLIST) tb/scan_shift_tb.sv >> $(TB_BUILD)/scan_shift.f
	@lengths=$$(awk '!/^#/ {count[$$1]++} END {for (c in count) printf "+length%s=%d ", c, count[c]}' $(SCAN_CHAINS)); \
	  poppy sim -f $(TB_BUILD)/scan_shift.f --top scan_shift_tb --threads 1 --build-threads 2 --cache $(TB_BUILD)/poppy-cache \
	    $$lengths > $(TB_BUILD)/scan-shift.log 2>&1; \
	  grep 'scan shift:' $(TB_BUILD)/scan-shift.log; \
	  if tail -n 1 $(TB_BUILD)/scan-shift.log | grep -qx "BENCH PASS"; then echo "scan-shift: PASS"; \
	  else echo "scan-shift: FAIL, see $(TB_BUILD)/scan-shift.log"; exit 1; fi

# Reset order on the RTL: each reset alone and both together at varied phases, with white-box
# checks. RESET_ORDER_RTL points the bench at another copy of the RTL.
RESET_ORDER_RTL ?= rtl

.PHONY: reset-order
reset-order: $(BENCH_LIST)
	@mkdir -p $(TB_BUILD)
	@grep -v -e '_tb.sv$$' $(BENCH_LIST) | sed 's#^rtl/#$(RESET_ORDER_RTL)/#' > $(TB_BUILD)/reset_order.f
	@echo tb/reset_order_tb.sv >> $(TB_BUILD)/reset_order.f
	@poppy sim -f $(TB_BUILD)/reset_order.f --top reset_order_tb --threads 1 --build-threads 2 \
	  --cache $(TB_BUILD)/poppy-cache 2>&1 | tee $(TB_BUILD)/reset-order.log | grep --line-buffered -E '^(\[|BENCH)'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/reset-order.log | grep -qx "BENCH PASS"; then echo "reset-order: PASS"; \
	else echo "reset-order: FAIL, see $(TB_BUILD)/reset-order.log"; exit 1; fi

# One bench run in the simulator on the RTL in BENCH_RTL, its plusargs joined by ':' in BENCH_RUN
BENCH_RTL ?= rtl
BENCH_RUN ?= +test=workload

.PHONY: bench-run
bench-run: $(BENCH_LIST)
	@mkdir -p $(TB_BUILD)
	@sed 's#^rtl/#$(BENCH_RTL)/#' $(BENCH_LIST) > $(TB_BUILD)/bench_run.f
	@poppy sim -f $(TB_BUILD)/bench_run.f --top $(TB_TOP) --threads 1 --build-threads 2 --cache $(TB_BUILD)/poppy-cache \
	  $(subst :, ,$(BENCH_RUN)) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/bench-run.log 2>&1; \
	status=$$?; \
	grep -E -m 20 'ERROR|^BENCH' $(TB_BUILD)/bench-run.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/bench-run.log | grep -qx "BENCH PASS"; then echo "bench-run: $(BENCH_RUN) PASS"; \
	else echo "bench-run: $(BENCH_RUN) FAIL, see $(TB_BUILD)/bench-run.log"; exit 1; fi

# Clock gates of the RTL: no edge while the block idles before and after a tile, and every clock
# passed while scan_en is high. GATE_ACTIVITY_RTL points the bench at another copy of the RTL.
GATE_ACTIVITY_RTL ?= rtl

.PHONY: gate-activity
gate-activity: $(BENCH_LIST)
	@mkdir -p $(TB_BUILD)
	@grep -v -e '_tb.sv$$' $(BENCH_LIST) | sed 's#^rtl/#$(GATE_ACTIVITY_RTL)/#' > $(TB_BUILD)/gate_activity.f
	@echo tb/gate_activity_tb.sv >> $(TB_BUILD)/gate_activity.f
	@poppy sim -f $(TB_BUILD)/gate_activity.f --top gate_activity_tb --threads 1 --build-threads 2 \
	  --cache $(TB_BUILD)/poppy-cache 2>&1 | tee $(TB_BUILD)/gate-activity.log | grep --line-buffered -E '^(\[|BENCH)'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/gate-activity.log | grep -qx "BENCH PASS"; then echo "gate-activity: PASS"; \
	else echo "gate-activity: FAIL, see $(TB_BUILD)/gate-activity.log"; exit 1; fi

# Clock gates of each unit while the unit has no tile and the others work on one: loading, lifting
# and coding of one tile. UNIT_CLOCKS_RTL points the bench at another copy of the RTL.
UNIT_CLOCKS_RTL ?= rtl

.PHONY: unit-clocks
unit-clocks: $(BENCH_LIST)
	@mkdir -p $(TB_BUILD)
	@grep -v -e '_tb.sv$$' $(BENCH_LIST) | sed 's#^rtl/#$(UNIT_CLOCKS_RTL)/#' > $(TB_BUILD)/unit_clocks.f
	@echo tests/gating/unit_clocks_tb.sv >> $(TB_BUILD)/unit_clocks.f
	@poppy sim -f $(TB_BUILD)/unit_clocks.f --top unit_clocks_tb --threads 1 --build-threads 2 \
	  --cache $(TB_BUILD)/poppy-cache +period_ns=$(TB_PERIOD) 2>&1 | tee $(TB_BUILD)/unit-clocks.log | grep --line-buffered -E '^(\[|BENCH)'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/unit-clocks.log | grep -qx "BENCH PASS"; then echo "unit-clocks: PASS"; \
	else echo "unit-clocks: FAIL, see $(TB_BUILD)/unit-clocks.log"; exit 1; fi

# Survivors of the mutation draw, each patched into a copy of the RTL under $(BUILD)/tb-mutants:
# every check that tests/mutants/checks.txt lists must pass on the design and give its listed
# result on the mutant
.PHONY: mutant-tests
mutant-tests:
	$(PYTHON) tests/mutants/run_mutants.py --build $(BUILD)/tb-mutants --make "$(MAKE)"

# Lockstep runs of the RTL against release 1.1's, with every output compared in every cycle: random
# traffic, stalls, idle gaps, resets of either domain in mid-traffic and scan phases, and in the last
# run core reset pulses shorter than a clk cycle in scan mode. A listed miss must fail, and every
# other run must pass. LOCKSTEP_RTL points the design side at another copy of the RTL, and
# LOCKSTEP_SEEDS picks some of the runs. LOCKSTEP_MISSES lists the seeds that must fail.
LOCKSTEP_COMMIT := a3dfa5a
LOCKSTEP_RTL ?= rtl
LOCKSTEP_MISSES :=
LOCKSTEP_SEEDS ?=
LOCKSTEP_BUILD := $(BUILD)/lockstep
LOCKSTEP_CYCLES := 3000000
LOCKSTEP_RUNS := 13:+scan_phases=1:+idle_every=2:+stall_rate=3:+reset_every=230000 \
	14:+scan_phases=0:+idle_every=3:+stall_rate=5:+reset_every=240000 \
	21:+short_pulse=1:+scan_phases=1:+idle_every=2:+stall_rate=3:+reset_every=230000
LOCKSTEP_CHOSEN = $(if $(strip $(LOCKSTEP_SEEDS)),$(filter $(addsuffix :%,$(LOCKSTEP_SEEDS)),$(LOCKSTEP_RUNS)),$(LOCKSTEP_RUNS))

.PHONY: lockstep
lockstep: $(BENCH_LIST)
	@test -n "$(LOCKSTEP_CHOSEN)" || { echo "lockstep: no run has seed $(LOCKSTEP_SEEDS)"; echo "lockstep: FAIL"; exit 1; }
	@rm -rf $(LOCKSTEP_BUILD)
	@mkdir -p $(LOCKSTEP_BUILD)
	@$(PYTHON) tests/gating/make_reference.py --commit $(LOCKSTEP_COMMIT) --out $(LOCKSTEP_BUILD)/reference
	@grep -v -e '_tb.sv$$' $(BENCH_LIST) | sed 's#^rtl/#$(LOCKSTEP_RTL)/#' > $(LOCKSTEP_BUILD)/lockstep.f
	@cat $(LOCKSTEP_BUILD)/reference/files.f >> $(LOCKSTEP_BUILD)/lockstep.f
	@echo tests/gating/lockstep_tb.sv >> $(LOCKSTEP_BUILD)/lockstep.f
	@echo $(LOCKSTEP_CHOSEN) | tr ' ' '\n' | xargs -P 3 -I {} sh -c ' \
	  seed=$$(echo "{}" | cut -d: -f1); args=$$(echo "{}" | cut -d: -f2- | tr ":" " "); \
	  log=$(LOCKSTEP_BUILD)/seed-$$seed.log; \
	  poppy sim -f $(LOCKSTEP_BUILD)/lockstep.f --top lockstep_tb --threads 1 --build-threads 1 \
	    --cache $(LOCKSTEP_BUILD)/cache-$$seed +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(TB_PERIOD) $$args \
	    > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "lockstep: PASS, ports equal in every cycle" $$log; then result=pass; \
	  elif grep -q "MISMATCH" $$log; then result=fail; else result=none; fi; \
	  case " $(LOCKSTEP_MISSES) " in *" $$seed "*) expected=fail;; *) expected=pass;; esac; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "lockstep: seed $$seed $$result, expected $$expected: $$verdict, see $$log" | tee -a $(LOCKSTEP_BUILD)/summary.txt'
	@if grep -q "FAIL," $(LOCKSTEP_BUILD)/summary.txt || [ $$(grep -c "PASS," $(LOCKSTEP_BUILD)/summary.txt) -ne $(words $(LOCKSTEP_CHOSEN)) ]; then \
	  echo "lockstep: FAIL"; exit 1; else echo "lockstep: PASS, $(if $(strip $(LOCKSTEP_MISSES)),listed misses: seed $(LOCKSTEP_MISSES),no listed miss)"; fi

# Lockstep runs of release 1.6, the copy that make eco-rtl patches, against release 1.5's RTL on paired
# buses: each build has a bus of its own, and a transfer starts on both only once both have completed
# the one before. Every output is compared in every cycle and every transfer's response once, except
# the waits of a BUDGET write near a core reset, which are held to LOCKSTEP_ECO_BOUND hclk cycles on
# the design side. Seeds 13, 14 and 21 run the traffic of make lockstep, the others a core or fabric
# reset every 20,000 clk cycles on average with BUDGET writes started around each. LOCKSTEP_ECO_RTL
# points the design side at another copy, LOCKSTEP_ECO_EXCEPTION=0 compares those waits too, and
# LOCKSTEP_ECO_MISSES lists the seeds that must then fail.
LOCKSTEP_ECO_COMMIT := 14c972e
LOCKSTEP_ECO_RTL ?= $(ECO_RTL)
LOCKSTEP_ECO_EXCEPTION ?= 1
LOCKSTEP_ECO_BOUND ?= 6
LOCKSTEP_ECO_MISSES ?=
LOCKSTEP_ECO_SEEDS ?=
LOCKSTEP_ECO_BUILD := $(BUILD)/lockstep-eco
LOCKSTEP_ECO_RUNS := $(LOCKSTEP_RUNS) \
	31:+scan_phases=0:+idle_every=3:+stall_rate=3:+reset_every=20000:+reset_budget_rate=50 \
	32:+scan_phases=1:+idle_every=2:+stall_rate=5:+reset_every=20000:+reset_budget_rate=30 \
	33:+short_pulse=1:+scan_phases=1:+idle_every=2:+stall_rate=3:+reset_every=20000:+reset_budget_rate=50
LOCKSTEP_ECO_CHOSEN = $(if $(strip $(LOCKSTEP_ECO_SEEDS)),$(filter $(addsuffix :%,$(LOCKSTEP_ECO_SEEDS)),$(LOCKSTEP_ECO_RUNS)),$(LOCKSTEP_ECO_RUNS))

.PHONY: lockstep-eco
lockstep-eco: eco-rtl
	@test -n "$(LOCKSTEP_ECO_CHOSEN)" || { echo "lockstep-eco: no run has seed $(LOCKSTEP_ECO_SEEDS)"; echo "lockstep-eco: FAIL"; exit 1; }
	@case "$(LOCKSTEP_ECO_EXCEPTION)" in 0|1) ;; *) echo "lockstep-eco: LOCKSTEP_ECO_EXCEPTION is 0 or 1"; exit 1;; esac
	@rm -rf $(LOCKSTEP_ECO_BUILD)
	@mkdir -p $(LOCKSTEP_ECO_BUILD)
	@$(PYTHON) tests/gating/make_reference.py --commit $(LOCKSTEP_ECO_COMMIT) --out $(LOCKSTEP_ECO_BUILD)/reference
	@grep -v -e '_tb.sv$$' tb/bench.f | sed 's#^rtl/#$(LOCKSTEP_ECO_RTL)/#' > $(LOCKSTEP_ECO_BUILD)/lockstep.f
	@cat $(LOCKSTEP_ECO_BUILD)/reference/files.f >> $(LOCKSTEP_ECO_BUILD)/lockstep.f
	@echo tests/gating/lockstep_tb.sv >> $(LOCKSTEP_ECO_BUILD)/lockstep.f
	@echo "lockstep-eco: $(LOCKSTEP_ECO_RTL) against $(LOCKSTEP_ECO_COMMIT), BUDGET waits near a core reset $(if $(filter 1,$(LOCKSTEP_ECO_EXCEPTION)),held to $(LOCKSTEP_ECO_BOUND) hclk cycles,compared)"
	@echo $(LOCKSTEP_ECO_CHOSEN) | tr ' ' '\n' | xargs -P 3 -I {} sh -c ' \
	  seed=$$(echo "{}" | cut -d: -f1); args=$$(echo "{}" | cut -d: -f2- | tr ":" " "); \
	  log=$(LOCKSTEP_ECO_BUILD)/seed-$$seed.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(LOCKSTEP_ECO_BUILD)/lockstep.f --top lockstep_tb --threads 1 --build-threads 1 \
	    --cache $(LOCKSTEP_ECO_BUILD)/cache-$$seed +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(TB_PERIOD) $$args \
	    +paired_buses=1 +budget_wait_exception=$(LOCKSTEP_ECO_EXCEPTION) +budget_wait_bound=$(LOCKSTEP_ECO_BOUND) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v s=$$start -v e=$$(date +%s%N) "BEGIN {printf \"%.1f\", (e - s) / 1e9}"); \
	  if [ $$status -eq 0 ] && grep -q "^lockstep: PASS, ports equal in every cycle" $$log; then result=pass; \
	  elif grep -q -e "MISMATCH" -e "WAIT OVER BOUND" $$log; then result=fail; else result=none; fi; \
	  case " $(LOCKSTEP_ECO_MISSES) " in *" $$seed "*) expected=fail;; *) expected=pass;; esac; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; fi; \
	  figures=$$(grep -m 1 "BUDGET writes near a core reset (" $$log | sed "s/^lockstep: //"); \
	  echo "lockstep-eco: seed $$seed $$result, expected $$expected: $$verdict, $$seconds s, $${figures:-no figures}, see $$log" \
	    | tee -a $(LOCKSTEP_ECO_BUILD)/summary.txt'
	@if grep -q "FAIL," $(LOCKSTEP_ECO_BUILD)/summary.txt || [ $$(grep -c "PASS," $(LOCKSTEP_ECO_BUILD)/summary.txt) -ne $(words $(LOCKSTEP_ECO_CHOSEN)) ]; then \
	  echo "lockstep-eco: FAIL"; exit 1; else echo "lockstep-eco: PASS, $(if $(strip $(LOCKSTEP_ECO_MISSES)),listed misses: seed $(LOCKSTEP_ECO_MISSES),no listed miss)"; fi

# Short core reset in scan mode while a bitstream beat waits with bs_tready low, judged at the port
# alone. A run gives pass, fail (the bench's own BENCH FAIL from its port check alone), fail-other
# (BENCH FAIL with errors outside the port check, such as a wrong tile) or none (no verdict: a
# compile error, a crash or a time-out, including the bench's own). Only fail counts as an expected
# fail. The RTL must pass, and release 1.2's, taken from its commit, is a listed miss.
SHORT_RESET_BUILD := $(BUILD)/short-reset
SHORT_RESET_BENCH := tests/eco/short_reset_tb.sv
SHORT_RESET_SECONDS := 900
SHORT_RESET_NETLIST ?= $(BUILD)/flow/finish/aracari_lzc.v
SHORT_RESET_EXPECT ?= pass
SHORT_RESET_COMMIT := e183a11
SHORT_RESET_MISS := , listed miss: the RTL of release 1.2 ($(SHORT_RESET_COMMIT))

# short_reset_run TARGET NAME FILE_LIST EXPECTED: one run, its line added to the target's summary
define short_reset_run
	log=$(SHORT_RESET_BUILD)/$(2).log; \
	start=$$(date +%s%N); \
	timeout $(SHORT_RESET_SECONDS) poppy sim -f $(3) --top short_reset_tb --threads 1 --build-threads 2 \
	  --cache $(SHORT_RESET_BUILD)/cache-$(2) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s%N) 'BEGIN {printf "%.1f", (e - s) / 1e9}'); \
	last=$$(tail -n 1 $$log); \
	summary=$$(grep -m 1 -o "[0-9]* of [0-9]* variants left the bitstream port wrong, [0-9]* port errors, [0-9]* other errors" $$log); \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || grep -q "short reset: TIMEOUT" $$log; then result=none; \
	elif [ "$$last" = "BENCH PASS" ]; then result=pass; \
	elif [ "$$last" != "BENCH FAIL" ]; then result=none; \
	elif echo "$$summary" | grep -q ", 0 other errors$$"; then result=fail; \
	else result=fail-other; fi; \
	if [ $$result = $(4) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1): $(2) $$result, expected $(4): $$verdict, $$seconds s, $${summary:-no summary}, see $$log" \
	  | tee -a $(SHORT_RESET_BUILD)/$(1).txt
endef

# short_reset_verdict TARGET RUNS TEXT: PASS when every one of RUNS gave its expected result
define short_reset_verdict
	if grep -q ": FAIL," $(SHORT_RESET_BUILD)/$(1).txt || [ $$(grep -c ": PASS," $(SHORT_RESET_BUILD)/$(1).txt) -ne $(2) ]; then \
	  echo "$(1): FAIL"; exit 1; else echo "$(1): PASS$(3)"; fi
endef

.PHONY: short-reset short-reset-netlist
short-reset: $(BENCH_LIST)
	@mkdir -p $(SHORT_RESET_BUILD)
	@rm -rf $(SHORT_RESET_BUILD)/short-reset.txt $(SHORT_RESET_BUILD)/rtl.log $(SHORT_RESET_BUILD)/release-1.2.log \
	  $(SHORT_RESET_BUILD)/release-1.2
	@$(PYTHON) tests/gating/make_reference.py --commit $(SHORT_RESET_COMMIT) --keep-names --out $(SHORT_RESET_BUILD)/release-1.2
	@grep -v -e '_tb.sv$$' $(BENCH_LIST) > $(SHORT_RESET_BUILD)/rtl.f
	@echo $(SHORT_RESET_BENCH) >> $(SHORT_RESET_BUILD)/rtl.f
	@sed 's#^rtl/#$(SHORT_RESET_BUILD)/release-1.2/#' $(SHORT_RESET_BUILD)/rtl.f > $(SHORT_RESET_BUILD)/release-1.2.f
	@$(call short_reset_run,short-reset,rtl,$(SHORT_RESET_BUILD)/rtl.f,pass)
	@$(call short_reset_run,short-reset,release-1.2,$(SHORT_RESET_BUILD)/release-1.2.f,fail)
	@$(call short_reset_verdict,short-reset,2,$(SHORT_RESET_MISS))

# The same bench on a netlist with the cell models, expected to give SHORT_RESET_EXPECT
short-reset-netlist: $(SHORT_RESET_NETLIST) $(RESET_LIST)
	@case "$(SHORT_RESET_EXPECT)" in pass|fail) ;; *) echo "short-reset-netlist: SHORT_RESET_EXPECT is pass or fail"; exit 1;; esac
	@mkdir -p $(SHORT_RESET_BUILD)
	@rm -f $(SHORT_RESET_BUILD)/short-reset-netlist.txt $(SHORT_RESET_BUILD)/netlist.log
	@grep -v $(NOT_RTL) -e '_tb.sv$$' -e 'slgcp' $(RESET_LIST) > $(SHORT_RESET_BUILD)/netlist.f
	@printf '%s\n' -nospecify $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SHORT_RESET_NETLIST) \
	  $(SHORT_RESET_BENCH) >> $(SHORT_RESET_BUILD)/netlist.f
	@echo "short-reset-netlist: $(SHORT_RESET_NETLIST)"
	@$(call short_reset_run,short-reset-netlist,netlist,$(SHORT_RESET_BUILD)/netlist.f,$(SHORT_RESET_EXPECT))
	@$(call short_reset_verdict,short-reset-netlist,1,)

# Framing hold-off of the crossing alone: pairs and trains of framing errors at every spacing from one
# clk cycle to one past the hold-off, in eight phase bins of hclk, every level of the framing toggle held
# for at least three hclk periods and every toggle seen as a fabric event. A run gives pass, fail (the
# bench's own BENCH FAIL from its level check alone), fail-other or none, as in short-reset. The RTL must
# pass, and release 1.3's crossing, taken from its commit with its eight-cycle hold-off, is a listed miss.
# Release 1.3's crossing always runs at the standard product's clk period, where its fault shows: at the
# b1024 derivative's 8.695 ns its shortest level lasts 3.48 fabric cycles and no level error is seen.
FRAMING_BUILD := $(BUILD)/framing-holdoff
FRAMING_BENCH := tests/crossing/framing_holdoff_tb.sv
FRAMING_SECONDS := 300
FRAMING_COMMIT := 7b906d8
FRAMING_MISS := , listed miss: the crossing of release 1.3 ($(FRAMING_COMMIT))
FRAMING_FAULT_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# framing_run NAME FILE_LIST EXPECTED PERIOD: one run, its line added to the summary
define framing_run
	log=$(FRAMING_BUILD)/$(1).log; \
	start=$$(date +%s%N); \
	timeout $(FRAMING_SECONDS) poppy sim -f $(2) --top framing_holdoff_tb --threads 1 --build-threads 2 \
	  --cache $(FRAMING_BUILD)/cache-$(1) +period_ns=$(4) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s%N) 'BEGIN {printf "%.1f", (e - s) / 1e9}'); \
	last=$$(tail -n 1 $$log); \
	summary=$$(grep -m 1 -o "[0-9]* trains, .*, [0-9]* level errors, [0-9]* other errors" $$log); \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || grep -q "framing hold-off: TIMEOUT" $$log; then result=none; \
	elif [ "$$last" = "BENCH PASS" ]; then result=pass; \
	elif [ "$$last" != "BENCH FAIL" ]; then result=none; \
	elif echo "$$summary" | grep -q " [1-9][0-9]* level errors, 0 other errors$$"; then result=fail; \
	else result=fail-other; fi; \
	if [ $$result = $(3) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "framing-holdoff: $(1) $$result, expected $(3): $$verdict, $$seconds s, $${summary:-no summary}, see $$log" \
	  | tee -a $(FRAMING_BUILD)/summary.txt
endef

.PHONY: framing-holdoff
framing-holdoff:
	@rm -rf $(FRAMING_BUILD)/summary.txt $(FRAMING_BUILD)/*.log $(FRAMING_BUILD)/release-1.3
	@mkdir -p $(FRAMING_BUILD)/release-1.3
	@git show $(FRAMING_COMMIT):rtl/lzc_crossing.sv > $(FRAMING_BUILD)/release-1.3/lzc_crossing.sv \
	  || { echo "framing-holdoff: no rtl/lzc_crossing.sv at $(FRAMING_COMMIT)"; echo "framing-holdoff: FAIL"; exit 1; }
	@printf '%s\n' tb/models/sg13g2_slgcp_1.v rtl/lzc_clock_gate.sv rtl/lzc_sync.sv rtl/lzc_crossing.sv \
	  $(FRAMING_BENCH) > $(FRAMING_BUILD)/rtl.f
	@sed 's#^rtl/lzc_crossing.sv$$#$(FRAMING_BUILD)/release-1.3/lzc_crossing.sv#' $(FRAMING_BUILD)/rtl.f \
	  > $(FRAMING_BUILD)/release-1.3.f
	@$(call framing_run,rtl,$(FRAMING_BUILD)/rtl.f,pass,$(TB_PERIOD))
	@$(call framing_run,release-1.3,$(FRAMING_BUILD)/release-1.3.f,fail,$(FRAMING_FAULT_PERIOD))
	@if grep -q ": FAIL," $(FRAMING_BUILD)/summary.txt || [ $$(grep -c ": PASS," $(FRAMING_BUILD)/summary.txt) -ne 2 ]; then \
	  echo "framing-holdoff: FAIL"; exit 1; else echo "framing-holdoff: PASS$(FRAMING_MISS)"; fi

# Event toggles of the crossing with the core reset sequencer ahead of it: each reset alone leaves the
# tile-done and framing toggles as they are, both together clear them, and the fabric gets every event
# sent while it is up exactly once. TOGGLE_HOLD_RTL points the bench at another copy of the RTL.
TOGGLE_HOLD_RTL ?= rtl

.PHONY: toggle-hold
toggle-hold:
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' tb/models/sg13g2_slgcp_1.v \
	  $(addprefix $(TOGGLE_HOLD_RTL)/,lzc_clock_gate.sv lzc_sync.sv lzc_reset_sync.sv lzc_crossing.sv) \
	  tests/crossing/toggle_hold_tb.sv > $(TB_BUILD)/toggle_hold.f
	@poppy sim -f $(TB_BUILD)/toggle_hold.f --top toggle_hold_tb --threads 1 --build-threads 2 \
	  --cache $(TB_BUILD)/poppy-cache +period_ns=$(TB_PERIOD) 2>&1 | tee $(TB_BUILD)/toggle-hold.log | grep --line-buffered -E '^(\[|toggle hold:|BENCH)'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/toggle-hold.log | grep -qx "BENCH PASS"; then echo "toggle-hold: PASS"; \
	else echo "toggle-hold: FAIL, see $(TB_BUILD)/toggle-hold.log"; exit 1; fi
