# Held BUDGET write across a core reset, judged by the wait of the held write against the bound. A run
# gives pass, fail (the bench's own BENCH FAIL from its wait check alone), fail-other (BENCH FAIL with
# errors outside the wait check, such as a tile cut at the wrong budget) or none (no verdict: a compile
# error, a crash or a time-out, including the bench's own). Only fail counts as an expected fail. The
# ECO's patched RTL must pass, and release 1.5's, taken from its commit, is a listed miss.
HELD_BUDGET_BUILD := $(BUILD)/held-budget
HELD_BUDGET_BENCH := tests/eco/held_budget_tb.sv
HELD_BUDGET_SECONDS := 900
HELD_BUDGET_NETLIST ?= $(BUILD)/flow/finish/aracari_lzc.v
HELD_BUDGET_EXPECT ?= pass
HELD_BUDGET_COMMIT := 14c972e
HELD_BUDGET_MISS := , listed miss: the RTL of release 1.5 ($(HELD_BUDGET_COMMIT))

# held_budget_run TARGET NAME FILE_LIST EXPECTED: one run, its line added to the target's summary
define held_budget_run
	log=$(HELD_BUDGET_BUILD)/$(2).log; \
	start=$$(date +%s%N); \
	timeout $(HELD_BUDGET_SECONDS) poppy sim -f $(3) --top held_budget_tb --threads 1 --build-threads 2 \
	  --cache $(HELD_BUDGET_BUILD)/cache-$(2) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v s=$$start -v e=$$(date +%s%N) 'BEGIN {printf "%.1f", (e - s) / 1e9}'); \
	last=$$(tail -n 1 $$log); \
	summary=$$(grep -m 1 -o "[0-9]* of [0-9]* variants failed, [0-9]* wait errors, [0-9]* other errors" $$log); \
	largest=$$(grep -m 1 -o "largest wait of a held write [0-9]* hclk cycles" $$log); \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || grep -q "held budget: TIMEOUT" $$log; then result=none; \
	elif [ "$$last" = "BENCH PASS" ]; then result=pass; \
	elif [ "$$last" != "BENCH FAIL" ]; then result=none; \
	elif echo "$$summary" | grep -q " [1-9][0-9]* wait errors, 0 other errors$$"; then result=fail; \
	else result=fail-other; fi; \
	if [ $$result = $(4) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1): $(2) $$result, expected $(4): $$verdict, $$seconds s, $${summary:-no summary}, $${largest:-no wait figure}, see $$log" \
	  | tee -a $(HELD_BUDGET_BUILD)/$(1).txt
endef

# held_budget_verdict TARGET RUNS TEXT: PASS when every one of RUNS gave its expected result
define held_budget_verdict
	if grep -q ": FAIL," $(HELD_BUDGET_BUILD)/$(1).txt || [ $$(grep -c ": PASS," $(HELD_BUDGET_BUILD)/$(1).txt) -ne $(2) ]; then \
	  echo "$(1): FAIL"; exit 1; else echo "$(1): PASS$(3)"; fi
endef

.PHONY: held-budget held-budget-netlist
held-budget: eco-rtl
	@mkdir -p $(HELD_BUDGET_BUILD)
	@rm -rf $(HELD_BUDGET_BUILD)/held-budget.txt $(HELD_BUDGET_BUILD)/eco-rtl.log $(HELD_BUDGET_BUILD)/release-1.5.log \
	  $(HELD_BUDGET_BUILD)/release-1.5
	@$(PYTHON) tests/gating/make_reference.py --commit $(HELD_BUDGET_COMMIT) --keep-names --out $(HELD_BUDGET_BUILD)/release-1.5
	@grep -v -e '_tb.sv$$' tb/bench.f | sed 's#^rtl/#$(ECO_RTL)/#' > $(HELD_BUDGET_BUILD)/eco-rtl.f
	@echo $(HELD_BUDGET_BENCH) >> $(HELD_BUDGET_BUILD)/eco-rtl.f
	@grep -v -e '_tb.sv$$' tb/bench.f | sed 's#^rtl/#$(HELD_BUDGET_BUILD)/release-1.5/#' > $(HELD_BUDGET_BUILD)/release-1.5.f
	@echo $(HELD_BUDGET_BENCH) >> $(HELD_BUDGET_BUILD)/release-1.5.f
	@$(call held_budget_run,held-budget,eco-rtl,$(HELD_BUDGET_BUILD)/eco-rtl.f,pass)
	@$(call held_budget_run,held-budget,release-1.5,$(HELD_BUDGET_BUILD)/release-1.5.f,fail)
	@$(call held_budget_verdict,held-budget,2,$(HELD_BUDGET_MISS))

# The same bench on a netlist with the cell models, expected to give HELD_BUDGET_EXPECT
held-budget-netlist: $(HELD_BUDGET_NETLIST)
	@case "$(HELD_BUDGET_EXPECT)" in pass|fail) ;; *) echo "held-budget-netlist: HELD_BUDGET_EXPECT is pass or fail"; exit 1;; esac
	@mkdir -p $(HELD_BUDGET_BUILD)
	@rm -f $(HELD_BUDGET_BUILD)/held-budget-netlist.txt $(HELD_BUDGET_BUILD)/netlist.log
	@grep -v -e '^rtl/' -e '_tb.sv$$' -e 'slgcp' tb/reset_check.f > $(HELD_BUDGET_BUILD)/netlist.f
	@printf '%s\n' -nospecify $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(HELD_BUDGET_NETLIST) \
	  $(HELD_BUDGET_BENCH) >> $(HELD_BUDGET_BUILD)/netlist.f
	@echo "held-budget-netlist: $(HELD_BUDGET_NETLIST)"
	@$(call held_budget_run,held-budget-netlist,netlist,$(HELD_BUDGET_BUILD)/netlist.f,$(HELD_BUDGET_EXPECT))
	@$(call held_budget_verdict,held-budget-netlist,1,)
