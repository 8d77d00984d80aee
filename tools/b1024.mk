# Checks of the b1024 derivative against release 1.6

# The derivative's RTL is the file list of B1024_DESIGN, with the defines and memory models of its bench
# list, and runs at the core clock period of B1024_DESIGN
B1024_CHECK_BUILD ?= $(BUILD)/b1024-checks
B1024_DESIGN ?= b1024/design.json
B1024_BENCH_LIST := b1024/bench.f
B1024_PERIOD = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(B1024_DESIGN) 2>/dev/null)
B1024_RELEASE_1_5 := 14c972e

# b1024_design_list FILE: the derivative's RTL with its bench list's defines and models, and release 1.6's
# SRAM model of 512 words for a reference beside it
define b1024_design_list
	test -f $(B1024_DESIGN) && test -f $(B1024_BENCH_LIST) || { echo "b1024: $(B1024_DESIGN) or $(B1024_BENCH_LIST) missing"; exit 1; }; \
	test -n "$(B1024_PERIOD)" || { echo "b1024: no clock period in $(B1024_DESIGN)"; exit 1; }; \
	{ grep -v '\.sv$$' $(B1024_BENCH_LIST); grep -v '\.sv$$' tb/bench.f; } | awk '!seen[$$0]++' > $(1); \
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(B1024_DESIGN) >> $(1)
endef

# Transaction-level lockstep of the derivative against release 1.6, release 1.5's RTL from its commit with
# the ECO's RTL patches, both renamed ref_*. Each build has its own pixel source and bus, fed the same tiles
# and transfers. Seeds 13, 14 and 21 run the traffic of make lockstep without core resets (21 thus without
# its short pulses): every bitstream beat, every transfer's response and the interrupt's rises and falls
# must be equal in order. Seeds 31 to 33 add a core reset every 20,000 clk cycles on average, with BUDGET
# writes around each, as make lockstep-eco, and fewer idle gaps and sink stalls than it, so that more tiles
# end between two resets: every whole tile of either build must equal the model's bitstream for its pixels
# and budget, and the two builds' tiles may part. LOCKSTEP_B1024_SEEDS picks some runs, and
# LOCKSTEP_B1024_MISSES lists seeds that must fail, for a B1024_DESIGN with a fault.
LOCKSTEP_B1024_BUILD = $(B1024_CHECK_BUILD)/lockstep
LOCKSTEP_B1024_CYCLES := 3000000
LOCKSTEP_B1024_SEEDS ?=
LOCKSTEP_B1024_MISSES ?=
LOCKSTEP_B1024_RUNS := \
	13:+core_resets=0:+scan_phases=1:+idle_every=2:+stall_rate=3:+reset_every=230000:+fabric_every=230000 \
	14:+core_resets=0:+scan_phases=0:+idle_every=3:+stall_rate=5:+reset_every=240000:+fabric_every=240000 \
	21:+core_resets=0:+scan_phases=1:+idle_every=2:+stall_rate=3:+reset_every=230000:+fabric_every=230000 \
	31:+core_resets=1:+scan_phases=0:+idle_every=20:+stall_rate=0:+reset_every=20000:+fabric_every=60000:+reset_budget_rate=50 \
	32:+core_resets=1:+scan_phases=1:+idle_every=8:+stall_rate=1:+reset_every=20000:+fabric_every=60000:+reset_budget_rate=30 \
	33:+core_resets=1:+short_pulse=1:+scan_phases=1:+idle_every=8:+stall_rate=3:+reset_every=20000:+fabric_every=60000:+reset_budget_rate=50
LOCKSTEP_B1024_CHOSEN = $(if $(strip $(LOCKSTEP_B1024_SEEDS)),$(filter $(addsuffix :%,$(LOCKSTEP_B1024_SEEDS)),$(LOCKSTEP_B1024_RUNS)),$(LOCKSTEP_B1024_RUNS))

.PHONY: lockstep-b1024
lockstep-b1024:
	@test -n "$(LOCKSTEP_B1024_CHOSEN)" || { echo "lockstep-b1024: no run has seed $(LOCKSTEP_B1024_SEEDS)"; echo "lockstep-b1024: FAIL"; exit 1; }
	@rm -rf $(LOCKSTEP_B1024_BUILD)
	@mkdir -p $(LOCKSTEP_B1024_BUILD)
	@$(call b1024_design_list,$(LOCKSTEP_B1024_BUILD)/lockstep.f)
	@$(PYTHON) tests/b1024/make_pool.py --out $(LOCKSTEP_B1024_BUILD)/pool > $(LOCKSTEP_B1024_BUILD)/pool.log \
	  || { tail -n 5 $(LOCKSTEP_B1024_BUILD)/pool.log; echo "lockstep-b1024: FAIL"; exit 1; }
	@tail -n 1 $(LOCKSTEP_B1024_BUILD)/pool.log
	@$(PYTHON) tests/gating/make_reference.py --commit $(B1024_RELEASE_1_5) --out $(LOCKSTEP_B1024_BUILD)/release-1.6
	@applied=0; for patch in $(sort $(wildcard eco/*.patch)); do \
	  grep -q '^+++ b/rtl/' $$patch || continue; \
	  patch --batch --forward --no-backup-if-mismatch -p2 -d $(LOCKSTEP_B1024_BUILD)/release-1.6 < $$patch \
	    > $(LOCKSTEP_B1024_BUILD)/patch.log 2>&1 || { cat $(LOCKSTEP_B1024_BUILD)/patch.log; echo "lockstep-b1024: $$patch does not apply"; exit 1; }; \
	  echo "lockstep-b1024: release 1.6 is $(B1024_RELEASE_1_5) with $$patch"; applied=$$((applied + 1)); \
	done; test $$applied -gt 0 || { echo "lockstep-b1024: no RTL patch in eco/"; exit 1; }
	@cat $(LOCKSTEP_B1024_BUILD)/release-1.6/files.f >> $(LOCKSTEP_B1024_BUILD)/lockstep.f
	@echo tests/b1024/lockstep_tb.sv >> $(LOCKSTEP_B1024_BUILD)/lockstep.f
	@echo "lockstep-b1024: $(B1024_DESIGN) at $(B1024_PERIOD) ns against release 1.6, $(LOCKSTEP_B1024_CYCLES) clk cycles a seed"
	@echo $(LOCKSTEP_B1024_CHOSEN) | tr ' ' '\n' | xargs -P 3 -I {} sh -c ' \
	  seed=$$(echo "{}" | cut -d: -f1); args=$$(echo "{}" | cut -d: -f2- | tr ":" " "); \
	  log=$(LOCKSTEP_B1024_BUILD)/seed-$$seed.log; \
	  start=$$(date +%s%N); \
	  poppy sim -f $(LOCKSTEP_B1024_BUILD)/lockstep.f --top lockstep_tb --threads 1 --build-threads 1 \
	    --cache $(LOCKSTEP_B1024_BUILD)/cache-$$seed +seed=$$seed +cycles=$(LOCKSTEP_B1024_CYCLES) +period_ns=$(B1024_PERIOD) \
	    +pool=$(LOCKSTEP_B1024_BUILD)/pool/pool $$args > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v s=$$start -v e=$$(date +%s%N) "BEGIN {printf \"%.1f\", (e - s) / 1e9}"); \
	  if [ $$status -eq 0 ] && grep -q "^lockstep: PASS, " $$log; then result=pass; \
	  elif grep -q -e "MISMATCH" -e "STALL" -e "WAIT OVER BOUND" $$log; then result=fail; else result=none; fi; \
	  case " $(LOCKSTEP_B1024_MISSES) " in *" $$seed "*) expected=fail;; *) expected=pass;; esac; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; fi; \
	  figures=$$(grep -e "^lockstep: model: " -e "^lockstep: in order: " $$log | sed "s/^lockstep: //" | tr "\n" ";" | sed "s/;$$//; s/;/; /g"); \
	  echo "lockstep-b1024: seed $$seed $$result, expected $$expected: $$verdict, $$seconds s, $${figures:-no figures}, see $$log" \
	    | tee -a $(LOCKSTEP_B1024_BUILD)/summary.txt'
	@if grep -q "FAIL," $(LOCKSTEP_B1024_BUILD)/summary.txt || [ $$(grep -c "PASS," $(LOCKSTEP_B1024_BUILD)/summary.txt) -ne $(words $(LOCKSTEP_B1024_CHOSEN)) ]; then \
	  echo "lockstep-b1024: FAIL"; exit 1; else echo "lockstep-b1024: PASS, $(if $(strip $(LOCKSTEP_B1024_MISSES)),listed misses: seed $(LOCKSTEP_B1024_MISSES),no listed miss)"; fi

# The held BUDGET write bench of make held-budget on the derivative's RTL at its own period, expected to pass.
# The bench runs from a copy with tests/b1024/held_budget_period.patch, which lets a core reset timed two
# hclk edges ahead still reach the held cycle at a clk period over 8.64 ns.
B1024_HELD_PATCH := tests/b1024/held_budget_period.patch

.PHONY: held-budget-b1024
held-budget-b1024: HELD_BUDGET_BUILD = $(B1024_CHECK_BUILD)/held-budget
held-budget-b1024: TB_PERIOD = $(B1024_PERIOD)
held-budget-b1024:
	@test -n "$(if $(value held_budget_run),included)" || { echo "held-budget-b1024: the held-write runner of tools/held_budget.mk is not included"; exit 1; }
	@mkdir -p $(HELD_BUDGET_BUILD)
	@rm -rf $(HELD_BUDGET_BUILD)/held-budget-b1024.txt $(HELD_BUDGET_BUILD)/b1024.log $(HELD_BUDGET_BUILD)/cache-b1024 \
	  $(HELD_BUDGET_BUILD)/held_budget_tb.sv
	@cp $(HELD_BUDGET_BENCH) $(HELD_BUDGET_BUILD)/held_budget_tb.sv
	@patch --batch --forward --no-backup-if-mismatch $(HELD_BUDGET_BUILD)/held_budget_tb.sv $(B1024_HELD_PATCH) \
	  > $(HELD_BUDGET_BUILD)/patch.log 2>&1 || { cat $(HELD_BUDGET_BUILD)/patch.log; echo "held-budget-b1024: $(B1024_HELD_PATCH) does not apply"; exit 1; }
	@$(call b1024_design_list,$(HELD_BUDGET_BUILD)/b1024.f)
	@echo $(HELD_BUDGET_BUILD)/held_budget_tb.sv >> $(HELD_BUDGET_BUILD)/b1024.f
	@echo "held-budget-b1024: $(B1024_DESIGN) at $(B1024_PERIOD) ns, $(HELD_BUDGET_BENCH) with $(B1024_HELD_PATCH)"
	@$(call held_budget_run,held-budget-b1024,b1024,$(HELD_BUDGET_BUILD)/b1024.f,pass)
	@moved=$$(grep -c "core reset moved to the next clk edge" $(HELD_BUDGET_BUILD)/b1024.log); \
	  echo "held-budget-b1024: $$moved core resets moved to the next clk edge of their cycle"
	@$(call held_budget_verdict,held-budget-b1024,1,)

# b1024_sim NAME TOP FILE_LIST: one run in the simulator at the derivative's period, judged by its last line
define b1024_sim
	poppy sim -f $(3) --top $(2) --threads 1 --build-threads 2 --cache $(TB_BUILD)/poppy-cache \
	  +period_ns=$(B1024_PERIOD) 2>&1 | tee $(TB_BUILD)/$(1).log | grep --line-buffered -E '^(\[|store:|BENCH)'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(TB_BUILD)/$(1).log | grep -qx "BENCH PASS"; then echo "$(1): PASS"; \
	else echo "$(1): FAIL, see $(TB_BUILD)/$(1).log"; exit 1; fi
endef

# Clock gates of each unit of the derivative while the unit has no tile, as make unit-clocks does for the
# standard product, with the store's lifting port and read data gates as units of their own
.PHONY: unit-clocks-b1024
unit-clocks-b1024:
	@mkdir -p $(TB_BUILD)
	@$(call b1024_design_list,$(TB_BUILD)/unit_clocks_b1024.f)
	@echo tests/b1024/unit_clocks_tb.sv >> $(TB_BUILD)/unit_clocks_b1024.f
	@$(call b1024_sim,unit-clocks-b1024,unit_clocks_b1024_tb,$(TB_BUILD)/unit_clocks_b1024.f)

# The bank store alone under random traffic of all three requesters, with a model of both banks: the lifting
# engine reads words that it has just written, so that reads meet their word in the write queue, and a core
# reset shorter than a clock cycle, as in scan mode, comes while a lifting read is in flight
.PHONY: store-b1024
store-b1024:
	@mkdir -p $(TB_BUILD)
	@$(call b1024_design_list,$(TB_BUILD)/store_b1024.f)
	@echo tests/b1024/store_tb.sv >> $(TB_BUILD)/store_b1024.f
	@$(call b1024_sim,store-b1024,store_tb,$(TB_BUILD)/store_b1024.f)

# Survivors of the derivative's mutation draw, each patched into a copy of rtl/ and b1024/rtl/ under
# B1024_CHECK_BUILD: every check that tests/b1024/mutants/checks.txt lists must pass on the derivative and give
# its listed result on the mutant. A listed failure may be the message of an assertion of the RTL, which
# ends a run in the simulator with an error although the bench passes.
.PHONY: mutant-tests-b1024
mutant-tests-b1024:
	$(PYTHON) tests/mutants/run_mutants.py --build $(B1024_CHECK_BUILD)/mutants --make "$(MAKE)" \
	  --checks tests/b1024/mutants/checks.txt --patches tests/b1024/mutants --design $(B1024_DESIGN) \
	  --every reset-order gate-activity unit-clocks-b1024 toggle-hold store-b1024 --rtl rtl b1024/rtl \
	  --variant b1024 --bench-list $(B1024_BENCH_LIST) --design-variable B1024_DESIGN --assertions
