# Metal-only ECO of release 1.6 on each product's routed layout of release 1.5

ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO_BUILD)/rtl
ECO_TB := $(ECO_BUILD)/tb
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))
ECO_TB_FILES := $(wildcard tb/*.sv tb/*.f tb/models/*.v)

.PHONY: eco-rtl

# Patched copy of the RTL and the bench, redone when a source or a patch changes in content
eco-rtl: $(ECO_BUILD)/applied

$(ECO_BUILD)/copy.sha256: FORCE
	$(call update_sums,$(RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCHES),)

$(ECO_BUILD)/applied: $(ECO_BUILD)/copy.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_BUILD)/copy $(ECO_RTL) $(ECO_TB) && mkdir -p $(ECO_BUILD)/copy/rtl $(ECO_BUILD)/copy/tb/models
	cp $(RTL_FILES) $(ECO_BUILD)/copy/rtl/
	cp $(filter-out tb/models/%,$(ECO_TB_FILES)) $(ECO_BUILD)/copy/tb/
	cp $(filter tb/models/%,$(ECO_TB_FILES)) $(ECO_BUILD)/copy/tb/models/
	for patch in $(ECO_PATCHES); do \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_BUILD)/copy < $$patch > $(ECO_BUILD)/copy/patch.log 2>&1 \
			|| { cat $(ECO_BUILD)/copy/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
		echo "eco: applied $$patch"; \
	done
	mv $(ECO_BUILD)/copy/rtl $(ECO_RTL)
	mv $(ECO_BUILD)/copy/tb $(ECO_TB)
	rm -rf $(ECO_BUILD)/copy
	touch $@

# Design description of the patched copy, for the ECO's sign-off: the patched RTL and bench
ECO_DESIGN := $(ECO_BUILD)/design.json
eco-rtl: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_BUILD)/applied design.json
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [f.replace("rtl/", "$(ECO_RTL)/", 1) if f.startswith("rtl/") else f for f in d["files"]]; \
		d["bench"]["files"] = [f.replace("tb/", "$(ECO_TB)/", 1) if f.startswith("tb/") else f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

.PHONY: eco eco-synth eco-route eco-finish eco-equivalence eco-handoff eco-power eco-picture frozen-views

# Synthesis of the patched copy, the reference of sign-off's equivalence
eco-synth: $(ECO_BUILD)/synth/aracari_lzc.v

$(ECO_BUILD)/synth/inputs.sha256: FORCE $(ECO_BUILD)/applied
	$(call update_sums,$(ECO_BUILD)/applied $(ECO_RTL_FILES) design.json $(SYNTHESIS_SCRIPT) $(SDC_FILES),$(SYNTHESIS_VERSION))

$(ECO_BUILD)/synth/aracari_lzc.v: $(ECO_BUILD)/synth/inputs.sha256 $(ECO_BUILD)/applied
	rm -rf $(@D)/stages
	$(call synthesis,$(@D),$(ECO_RTL_FILES))

# Spare cells rewired on release 1.5's routed layout, and only the touched nets routed
ECO_SPARES := $(shell awk '$$1 == "set" && $$2 ~ /^eco_(send_or|ready_nand|next_nand|next_inv)$$/ {print $$3}' eco/settings.tcl)
eco-route: $(ECO_BUILD)/route/spliced.def

$(ECO_BUILD)/route/inputs.sha256: FORCE $(FLOW_BUILD)/finish/aracari_lzc.gds
	$(call update_sums,$(FLOW_BUILD)/finish/aracari_lzc.odb $(FLOW_BUILD)/finish/aracari_lzc.def eco/eco.tcl eco/settings.tcl \
		flow/reports.tcl scripts/splice_nets.py $(FLOW_COMMON),$(ROUTER_VERSION))

$(ECO_BUILD)/route/spliced.def: $(ECO_BUILD)/route/inputs.sha256 $(FLOW_BUILD)/finish/aracari_lzc.gds
	rm -f $(@D)/*.def $(@D)/touched.txt
	STAGE_INPUT_DB=$(FLOW_BUILD)/finish/aracari_lzc.odb STAGE_SDC=constraints/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) STAGE_CLOCK_TREE=1 \
		$(call router,eco/eco.tcl,$(@D)/eco.log)
	$(PYTHON) scripts/splice_nets.py $(@D)/patched.def $(@D)/routed.def $@ --nets $$(cat $(@D)/touched.txt)

# Checks of the spliced layout, its GDS, and its wires against release 1.5's: every mask from Via3 up unchanged
ECO_HELD_MASKS := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
eco-finish: $(ECO_BUILD)/finish/wires.txt

$(ECO_BUILD)/finish/inputs.sha256: FORCE
	$(call update_sums,eco/finish.tcl flow/stream.py scripts/compare_wires.py $(FLOW_COMMON),$(ROUTER_VERSION) $(STREAM_VERSION))

$(ECO_BUILD)/finish/aracari_lzc.gds: $(ECO_BUILD)/finish/inputs.sha256 $(ECO_BUILD)/route/spliced.def
	STAGE_OUTPUT_DIR=$(@D) ECO_DEF=$(ECO_BUILD)/route/spliced.def $(call router,eco/finish.tcl,$(@D)/finish.log)
	$(STREAM) flow/stream.py $(@D)/aracari_lzc.def $@ $(STREAM_ARGS) > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; exit 1; }
	grep -E '^[a-z ]+: ' $(@D)/stream.log || true

$(ECO_BUILD)/finish/wires.txt: $(ECO_BUILD)/finish/aracari_lzc.gds
	$(PYTHON) scripts/compare_wires.py $(FLOW_BUILD)/finish/aracari_lzc.def $(@D)/aracari_lzc.def \
		--expect-nets $$(cat $(ECO_BUILD)/route/touched.txt) --held-masks $(ECO_HELD_MASKS) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -n 3 $@

# Equivalence of the ECO's netlist with the patched RTL, scan outputs removed and scan_en held low
eco-equivalence: $(ECO_BUILD)/equivalence/pass

$(ECO_BUILD)/equivalence/inputs.sha256: FORCE $(ECO_BUILD)/applied
	$(call update_sums,$(ECO_BUILD)/applied $(ECO_RTL_FILES) $(EQUIVALENCE_JOB) tools/remove_scan_ports.py,$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION))

$(ECO_BUILD)/equivalence/pass: $(ECO_BUILD)/equivalence/inputs.sha256 $(ECO_BUILD)/finish/wires.txt $(ECO_BUILD)/synth/aracari_lzc.v
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	$(call reference,$(@D)/in/ref.v,$(ECO_RTL_FILES))
	$(REMOVE_SCAN_PORTS) $(ECO_BUILD)/finish/aracari_lzc.v $(@D)/in/net.v
	cp -r $(ECO_BUILD)/synth/stages $(@D)/in/stages
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|g; s|@PDK_ROOT@|$(PDK_ROOT)|g' $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	$(call equivalence,$(@D))
	tail -n 3 $(@D)/equivalence.log
	touch $@

# Parasitics, constraints and timing views of the ECO's layout, made as for release 1.5
$(ECO_BUILD)/extract/inputs.sha256: FORCE
	$(call update_sums,flow/extract.tcl flow/handoff_sdc.tcl $(FLOW_COMMON),$(ROUTER_VERSION))

$(ECO_BUILD)/extract/aracari_lzc.spef: $(ECO_BUILD)/extract/inputs.sha256 $(ECO_BUILD)/finish/wires.txt
	STAGE_INPUT_DB=$(ECO_BUILD)/finish/aracari_lzc.odb STAGE_SDC=constraints/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) STAGE_CLOCK_TREE=1 \
		$(call router,flow/extract.tcl,$(@D)/extract.log)
	for mode in func shift; do for corner in slow fast; do \
		STAGE_INPUT_DB=$(ECO_BUILD)/finish/aracari_lzc.odb HANDOFF_SPEF=$@ HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			STAGE_OUTPUT_DIR=$(@D) $(call router,flow/handoff_sdc.tcl,$(@D)/handoff_sdc_$${mode}_$${corner}.log); \
	done; done

$(ECO_BUILD)/views/inputs.sha256: FORCE
	$(call update_sums,flow/views.tcl $(FLOW_COMMON),$(ROUTER_VERSION))

$(ECO_BUILD)/views/aracari_lzc_%.lib: $(ECO_BUILD)/views/inputs.sha256 $(ECO_BUILD)/extract/aracari_lzc.spef
	STAGE_INPUT_DB=$(ECO_BUILD)/finish/aracari_lzc.odb STAGE_SDC=$(ECO_BUILD)/extract/aracari_lzc.func.$*.sdc STAGE_OUTPUT_DIR=$(@D) VIEW_CORNER=$* \
		$(call router,flow/views.tcl,$(@D)/views_$*.log)

# The ECO's hand-off views in one folder, their constraints read in fresh sessions of the timer
ECO_HANDOFF := $(ECO_BUILD)/handoff
eco-handoff: $(ECO_HANDOFF)/sdc_check.txt

$(ECO_HANDOFF)/inputs.sha256: FORCE
	$(call update_sums,flow/handoff_check.tcl scripts/check_handoff_sdc.py $(FLOW_COMMON),$(ROUTER_VERSION))

$(ECO_HANDOFF)/sdc_check.txt: $(ECO_HANDOFF)/inputs.sha256 $(ECO_BUILD)/finish/wires.txt $(ECO_BUILD)/extract/aracari_lzc.spef \
		$(ECO_BUILD)/views/aracari_lzc_slow.lib $(ECO_BUILD)/views/aracari_lzc_fast.lib
	rm -f $(@D)/*.sdc $(@D)/*.lib $(@D)/*.spef $@
	cp $(ECO_BUILD)/finish/aracari_lzc.gds $(ECO_BUILD)/finish/aracari_lzc.lef $(ECO_BUILD)/finish/aracari_lzc.v $(@D)/
	cp $(ECO_BUILD)/views/aracari_lzc_slow.lib $(ECO_BUILD)/views/aracari_lzc_fast.lib $(@D)/
	cp $(ECO_BUILD)/extract/aracari_lzc.spef $(foreach mode,func shift,$(foreach corner,slow fast,\
		$(ECO_BUILD)/extract/aracari_lzc.$(mode).$(corner).sdc)) $(@D)/
	$(HANDOFF_CHECK)
	@ls $(@D)

# Power of the ECO's hand-off netlist and SPEF, in a folder of its own
ECO_POWER := $(ECO_HANDOFF)/aracari_lzc.power.rpt
eco-power: $(ECO_POWER)

$(ECO_POWER): $(ECO_HANDOFF)/sdc_check.txt
	$(MAKE) --no-print-directory $(ECO_BUILD)/power/report.txt POWER_BUILD=$(ECO_BUILD)/power \
		POWER_NETLIST=$(ECO_HANDOFF)/aracari_lzc.v POWER_SPEF=$(ECO_HANDOFF)/aracari_lzc.spef
	cmp -s $(ECO_BUILD)/power/report.txt $@ || cp $(ECO_BUILD)/power/report.txt $@
	@echo "power: $@"

# Picture of the ECO's nets beside the control unit
ECO_PICTURE := $(ECO_BUILD)/picture/aracari_lzc_eco.png
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_BUILD)/finish/wires.txt scripts/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_picture.py $(ECO_BUILD)/finish/aracari_lzc.def $@ --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--nets $(ECO_BUILD)/route/touched.txt --cells $(ECO_SPARES) --margin 15 --width 420

# Everything of the ECO: the patched copy and its synthesis, the layout, its equivalence, GDS, views and power
eco: eco-rtl eco-synth eco-equivalence eco-handoff eco-power eco-picture

# Release 1.5's hand-off views of this product, rebuilt by make, against their recorded SHA-256
FROZEN_SUMS := eco/release_1_5_$(VARIANT).sha256
frozen-views: handoff $(HANDOFF_POWER)
	cd $(FLOW_BUILD)/handoff && sha256sum --check --strict $(CURDIR)/$(FROZEN_SUMS)
	@echo "frozen-views: $(VARIANT) hand-off views equal release 1.5's"

# Release 1.6's hand-off views of this product's ECO against their recorded SHA-256. The folder is taken as it
# stands and no stage is made first, so ECO_VIEWS_FOLDER can name the hand-off folder of a release run's clone.
.PHONY: eco-views
ECO_SUMS := eco/release_1_6_$(VARIANT).sha256
ECO_VIEWS_FOLDER ?= $(ECO_HANDOFF)
eco-views:
	cd $(ECO_VIEWS_FOLDER) && sha256sum --check --strict $(CURDIR)/$(ECO_SUMS)
	@echo "eco-views: $(VARIANT) ECO hand-off views equal release 1.6's"

# The project's own checks of the ECO's netlist, DEF and views, as for release 1.5's, with the spares that the ECO
# wired, and the directed bench of the held write on the ECO's netlist
ECO_NETLIST := $(ECO_BUILD)/finish/aracari_lzc.v
ECO_DEF := $(ECO_BUILD)/finish/aracari_lzc.def
eco-final-checks: eco
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_DEF)
	$(MAKE) gating GATING_NETLIST=$(ECO_NETLIST)
	$(MAKE) spares SPARES_NETLIST=$(ECO_NETLIST) SPARES_DEF=$(ECO_DEF) SPARES_USED="$(ECO_SPARES)"
	$(MAKE) pin-order PIN_ORDER_LEF=$(ECO_HANDOFF)/aracari_lzc.lef
	$(PYTHON) $(ABSTRACT_SCRIPT) --derivative $(FLOW_BUILD)/handoff/aracari_lzc.lef $(ECO_HANDOFF)/aracari_lzc.lef
	@mkdir -p $(ECO_BUILD)/straps
	$(PYTHON) scripts/strap_sources.py $(ECO_DEF) $(STRAP_ARGS) --out $(ECO_BUILD)/straps/$(notdir $(STRAPS_FILE))
	diff <(tail -n +2 $(STRAPS_FILE)) <(tail -n +2 $(ECO_BUILD)/straps/$(notdir $(STRAPS_FILE))) \
		&& echo "straps: the ECO's feed points are those of $(STRAPS_FILE)"
	$(MAKE) reset-check RESET_NETLIST=$(ECO_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST)
	$(MAKE) reset-order RESET_ORDER_RTL=$(ECO_RTL)
	$(MAKE) short-reset-netlist SHORT_RESET_NETLIST=$(ECO_NETLIST) SHORT_RESET_EXPECT=pass
	$(MAKE) held-budget-netlist HELD_BUDGET_NETLIST=$(ECO_NETLIST) HELD_BUDGET_EXPECT=pass
	$(MAKE) power POWER_BUILD=$(ECO_BUILD)/power POWER_NETLIST=$(ECO_HANDOFF)/aracari_lzc.v \
		POWER_SPEF=$(ECO_HANDOFF)/aracari_lzc.spef POWER_BARS="$(ECO_POWER_BARS)"
	$(MAKE) frozen-views
	$(MAKE) eco-views
	cat $(ECO_BUILD)/finish/wires.txt
