# Layout flow

FLOW_BUILD := $(BUILD)/flow
SRAM_MASTERS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))' 2>/dev/null)
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard $(CONSTRAINTS)/*.sdc)

# A product's own floorplan or hand-off constraints script, where it has one, stands in for the common one
FLOORPLAN_SCRIPT := $(firstword $(wildcard flow/floorplan_$(VARIANT).tcl) flow/floorplan.tcl)
HANDOFF_SDC_SCRIPT := $(firstword $(wildcard flow/handoff_sdc_$(VARIANT).tcl) flow/handoff_sdc.tcl)
FLOW_COMMON := flow/open.tcl flow/libraries.tcl $(SETTINGS_FILES) $(SDC_FILES)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# GDS merge in KLayout
STREAM := $(or $(PYTHON_EXE),python3)
STREAM_VERSION := $(shell $(STREAM) -c 'import klayout.db as db; print("klayout", db.__version__)' 2>/dev/null)
STREAM_ARGS := --top aracari_lzc --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),--lef $(KIT_DIR)/sg13g2_sram/lef/$(master).lef) \
	--cells $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),--cells $(KIT_DIR)/sg13g2_sram/gds/$(master).gds) \
	--allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$'

.PHONY: handoff synth floorplan scan place cts route hold finish extract views report picture route-picture equivalence early check-floorplan FORCE

synth: $(FLOW_BUILD)/synth/aracari_lzc.v
floorplan: $(FLOW_BUILD)/floorplan/aracari_lzc.odb
scan: $(FLOW_BUILD)/scan/aracari_lzc.odb
place: $(FLOW_BUILD)/place/aracari_lzc.odb
cts: $(FLOW_BUILD)/cts/aracari_lzc.odb
route: $(FLOW_BUILD)/route/aracari_lzc.odb
hold: $(FLOW_BUILD)/hold/aracari_lzc.odb
finish: $(FLOW_BUILD)/finish/aracari_lzc.gds
extract: $(FLOW_BUILD)/extract/aracari_lzc.spef
views: $(FLOW_BUILD)/views/aracari_lzc_slow.lib $(FLOW_BUILD)/views/aracari_lzc_fast.lib
report: $(FLOW_BUILD)/report/report.log
picture: $(FLOW_BUILD)/picture/aracari_lzc.png
route-picture: $(FLOW_BUILD)/route_picture/aracari_lzc.png
handoff: $(FLOW_BUILD)/handoff/sdc_check.txt
equivalence: $(FLOW_BUILD)/equivalence/pass
early: $(FLOW_BUILD)/early/pass

# A stage reruns when the content of its inputs changes, not their dates, since the checkout is laid anew
# and the build folder is kept. Each inputs.sha256 is rewritten only when the sums differ.
update_sums = @mkdir -p $(@D); { sha256sum $(1) && echo "$(2)"; } > $@.new \
	|| { rm -f $@.new; echo "flow: an input of $(@D) is missing"; exit 1; }; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@D) inputs changed"; fi

$(FLOW_BUILD)/%/inputs.sha256: FORCE
	$(call update_sums,$(STAGE_INPUTS_$*),$(STAGE_TOOL_$*))

STAGE_INPUTS_synth = $(RTL_FILES) $(DESIGN) $(SYNTHESIS_SCRIPT) $(SDC_FILES)
STAGE_TOOL_synth = $(SYNTHESIS_VERSION)
STAGE_INPUTS_floorplan = $(FLOORPLAN_SCRIPT) flow/pin_order.txt $(FLOW_COMMON)
STAGE_TOOL_floorplan = $(ROUTER_VERSION)
STAGE_INPUTS_scan = flow/scan_swap.tcl $(FLOW_COMMON)
STAGE_TOOL_scan = $(ROUTER_VERSION)
STAGE_INPUTS_place = flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON)
STAGE_TOOL_place = $(ROUTER_VERSION)
STAGE_INPUTS_cts = flow/cts.tcl $(FLOW_COMMON)
STAGE_TOOL_cts = $(ROUTER_VERSION)
STAGE_INPUTS_route = flow/route.tcl flow/reports.tcl $(FLOW_COMMON)
STAGE_TOOL_route = $(ROUTER_VERSION)
STAGE_INPUTS_hold = flow/hold.tcl flow/reports.tcl $(FLOW_COMMON)
STAGE_TOOL_hold = $(ROUTER_VERSION) $(ROUTED_HOLD_OPTIONS)
STAGE_INPUTS_finish = flow/finish.tcl flow/stream.py $(FLOW_COMMON)
STAGE_TOOL_finish = $(ROUTER_VERSION) $(STREAM_VERSION)
STAGE_INPUTS_extract = flow/extract.tcl $(sort flow/handoff_sdc.tcl $(HANDOFF_SDC_SCRIPT)) $(FLOW_COMMON)
STAGE_TOOL_extract = $(ROUTER_VERSION)
STAGE_INPUTS_views = flow/views.tcl $(FLOW_COMMON)
STAGE_TOOL_views = $(ROUTER_VERSION)
STAGE_INPUTS_route_picture = flow/picture.tcl $(SETTINGS_FILES)
STAGE_TOOL_route_picture =
STAGE_INPUTS_handoff = flow/handoff_check.tcl scripts/check_handoff_sdc.py $(FLOW_COMMON)
STAGE_TOOL_handoff = $(ROUTER_VERSION)
STAGE_INPUTS_report = flow/report.tcl $(FLOW_COMMON)
STAGE_TOOL_report = $(ROUTER_VERSION)
STAGE_INPUTS_picture = flow/picture.tcl $(SETTINGS_FILES)
STAGE_TOOL_picture =
STAGE_INPUTS_equivalence = $(RTL_FILES) $(DESIGN) $(EQUIVALENCE_JOB) tools/remove_scan_ports.py
STAGE_TOOL_equivalence = $(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION)
STAGE_INPUTS_early = $(CONFIG) $(SDC_FILES)
STAGE_TOOL_early =

# Synthesis
$(FLOW_BUILD)/synth/aracari_lzc.v: $(FLOW_BUILD)/synth/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(@D)/stages
	$(call synthesis,$(@D),$(RTL_FILES))

# Floorplan, pins and power grid
$(FLOW_BUILD)/floorplan/aracari_lzc.odb: $(FLOW_BUILD)/floorplan/inputs.sha256 $(FLOW_BUILD)/synth/aracari_lzc.v
	STAGE_INPUT_NETLIST=$(FLOW_BUILD)/synth/aracari_lzc.v STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,$(FLOORPLAN_SCRIPT),$(@D)/floorplan.log)

# Scan flops
$(FLOW_BUILD)/scan/aracari_lzc.odb: $(FLOW_BUILD)/scan/inputs.sha256 $(FLOW_BUILD)/floorplan/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/floorplan/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/scan_swap.tcl,$(@D)/scan.log)

# Placement and scan stitch
$(FLOW_BUILD)/place/aracari_lzc.odb: $(FLOW_BUILD)/place/inputs.sha256 $(FLOW_BUILD)/scan/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/scan/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/place.tcl,$(@D)/place.log)

# Clock trees, the SRAM clocks hung early, setup and hold repair
$(FLOW_BUILD)/cts/aracari_lzc.odb: $(FLOW_BUILD)/cts/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/place/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/cts.tcl,$(@D)/cts.log)

# Global and detailed routing, antenna repair
$(FLOW_BUILD)/route/aracari_lzc.odb: $(FLOW_BUILD)/route/inputs.sha256 $(FLOW_BUILD)/cts/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/cts/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) STAGE_CLOCK_TREE=1 \
		$(call router,flow/route.tcl,$(@D)/route.log)

# Hold repair on the extracted wires, the new cells routed incrementally
$(FLOW_BUILD)/hold/aracari_lzc.odb: $(FLOW_BUILD)/hold/inputs.sha256 $(FLOW_BUILD)/route/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/route/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) STAGE_CLOCK_TREE=1 \
		ROUTED_HOLD_OPTIONS="$(ROUTED_HOLD_OPTIONS)" $(call router,flow/hold.tcl,$(@D)/hold.log)

# Fill, final netlist and DEF, and the GDS merged with the cells' and SRAMs' layouts
$(FLOW_BUILD)/finish/aracari_lzc.gds: $(FLOW_BUILD)/finish/inputs.sha256 $(FLOW_BUILD)/hold/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/hold/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) STAGE_CLOCK_TREE=1 \
		$(call router,flow/finish.tcl,$(@D)/finish.log)
	$(STREAM) flow/stream.py $(@D)/aracari_lzc.def $@ $(STREAM_ARGS) > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; exit 1; }
	grep -E '^[a-z ]+: ' $(@D)/stream.log || true

# Parasitics of the final layout, and stand-alone constraints of each mode and corner for chip integration
$(FLOW_BUILD)/extract/aracari_lzc.spef: $(FLOW_BUILD)/extract/inputs.sha256 $(FLOW_BUILD)/finish/aracari_lzc.gds
	STAGE_INPUT_DB=$(FLOW_BUILD)/finish/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) STAGE_CLOCK_TREE=1 \
		$(call router,flow/extract.tcl,$(@D)/extract.log)
	for mode in func shift; do for corner in slow fast; do \
		STAGE_INPUT_DB=$(FLOW_BUILD)/finish/aracari_lzc.odb HANDOFF_SPEF=$@ HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			STAGE_OUTPUT_DIR=$(@D) $(call router,$(HANDOFF_SDC_SCRIPT),$(@D)/handoff_sdc_$${mode}_$${corner}.log); \
	done; done

# Abstract LEF and one Liberty model for each corner, each corner in a session of its own
$(FLOW_BUILD)/views/aracari_lzc_%.lib: $(FLOW_BUILD)/views/inputs.sha256 $(FLOW_BUILD)/finish/aracari_lzc.gds \
		$(FLOW_BUILD)/extract/aracari_lzc.spef
	STAGE_INPUT_DB=$(FLOW_BUILD)/finish/aracari_lzc.odb STAGE_SDC=$(FLOW_BUILD)/extract/aracari_lzc.func.$*.sdc STAGE_OUTPUT_DIR=$(@D) VIEW_CORNER=$* \
		$(call router,flow/views.tcl,$(@D)/views_$*.log)

# The hand-off views gathered in one folder, and their constraints read in fresh sessions of the timer
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff_sdc.py --timer "$(ROUTER)" --script flow/handoff_check.tcl \
	--netlist $(@D)/aracari_lzc.v --spef $(@D)/aracari_lzc.spef --work $(@D)/check --out $@ \
	$(foreach mode,func shift,--handoff $(mode)=$(@D)/aracari_lzc.$(mode).{corner}.sdc --project $(mode)=$(CONSTRAINTS)/aracari_lzc.$(mode).sdc)

$(FLOW_BUILD)/handoff/sdc_check.txt: $(FLOW_BUILD)/handoff/inputs.sha256 $(FLOW_BUILD)/finish/aracari_lzc.gds \
		$(FLOW_BUILD)/extract/aracari_lzc.spef $(FLOW_BUILD)/views/aracari_lzc_slow.lib $(FLOW_BUILD)/views/aracari_lzc_fast.lib
	rm -f $(@D)/*.sdc $(@D)/*.lib $(@D)/*.spef $@
	cp $(FLOW_BUILD)/finish/aracari_lzc.gds $(FLOW_BUILD)/finish/aracari_lzc.lef $(FLOW_BUILD)/finish/aracari_lzc.v $(@D)/
	cp $(FLOW_BUILD)/views/aracari_lzc_slow.lib $(FLOW_BUILD)/views/aracari_lzc_fast.lib $(@D)/
	cp $(FLOW_BUILD)/extract/aracari_lzc.spef $(foreach mode,func shift,$(foreach corner,slow fast,\
		$(FLOW_BUILD)/extract/aracari_lzc.$(mode).$(corner).sdc)) $(@D)/
	$(HANDOFF_CHECK)
	@ls $(@D)

# Timing, congestion and utilization
$(FLOW_BUILD)/report/report.log: $(FLOW_BUILD)/report/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/place/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/report.tcl,$@.new)
	mv $@.new $@
	grep -E 'worst slack|tns|Design area|GRT-9010|GRT-0096|overflow' $@ || true

# Picture of the placed layout
$(FLOW_BUILD)/picture/aracari_lzc.png: $(FLOW_BUILD)/picture/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	PICTURE_DEF=$(FLOW_BUILD)/place/aracari_lzc.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -n 20 $(@D)/picture.log; exit 1; }
	@echo "picture: $@"

# Picture of the routed layout
$(FLOW_BUILD)/route_picture/aracari_lzc.png: $(FLOW_BUILD)/route_picture/inputs.sha256 $(FLOW_BUILD)/finish/aracari_lzc.gds
	PICTURE_DEF=$(FLOW_BUILD)/finish/aracari_lzc.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -n 20 $(@D)/picture.log; exit 1; }
	@echo "picture: $@"

# Equivalence of the placed netlist with the RTL, scan outputs removed and scan_en held low
$(FLOW_BUILD)/equivalence/pass: $(FLOW_BUILD)/equivalence/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	$(call reference,$(@D)/in/ref.v,$(RTL_FILES))
	$(REMOVE_SCAN_PORTS) $(FLOW_BUILD)/place/aracari_lzc.v $(@D)/in/net.v
	cp -r $(FLOW_BUILD)/synth/stages $(@D)/in/stages
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|g; s|@PDK_ROOT@|$(PDK_ROOT)|g' $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	$(call equivalence,$(@D))
	tail -n 3 $(@D)/equivalence.log
	touch $@

# Sign-off's early checks of the placed layout
$(FLOW_BUILD)/early/pass: $(FLOW_BUILD)/early/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	rm -f $@
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place/aracari_lzc.def --out $(@D)/signoff > $(@D)/early.log 2>&1 \
		|| { tail -n 40 $(@D)/early.log; exit 1; }
	tail -n 5 $(@D)/early.log
	touch $@

# Floorplan and scan targets of the placed layout
FLOORPLAN_DEF ?= $(FLOW_BUILD)/place/aracari_lzc.def
check-floorplan: $(FLOW_BUILD)/place/aracari_lzc.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) \
		--chains $(FLOW_BUILD)/place/scan_chains.txt $(SETTINGS_ARGS) --pins flow/pin_order.txt

# Setup slack at the slow corner by path class: at placement, on the tree stage's global routes with their overflow,
# and on the routed layout; slack-classes-early stops before detailed routing
.PHONY: slack-classes slack-classes-early
SLACK_CLASSES := $(FLOW_BUILD)/classes
CLASS_TABLE = $(PYTHON) scripts/slack_classes.py --all $(SLACK_CLASSES)/$(1)_all.txt --title "$(subst _, ,$(1)), slow corner" \
	--crossing $(SLACK_CLASSES)/$(1)_clk_hclk.txt --crossing $(SLACK_CLASSES)/$(1)_hclk_clk.txt > $(SLACK_CLASSES)/$(1).rst \
	&& cat $(SLACK_CLASSES)/$(1).rst

slack-classes-early: $(FLOW_BUILD)/place/aracari_lzc.odb $(FLOW_BUILD)/cts/aracari_lzc.odb
	@mkdir -p $(SLACK_CLASSES)
	STAGE_INPUT_DB=$(FLOW_BUILD)/place/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.func.sdc STAGE_OUTPUT_DIR=$(SLACK_CLASSES) \
		CLASS_STAGE=place $(call router,flow/slack_classes.tcl,$(SLACK_CLASSES)/place.log)
	STAGE_INPUT_DB=$(FLOW_BUILD)/cts/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.func.sdc STAGE_OUTPUT_DIR=$(SLACK_CLASSES) \
		STAGE_CLOCK_TREE=1 CLASS_STAGE=global_route $(call router,flow/slack_classes.tcl,$(SLACK_CLASSES)/global_route.log)
	$(call CLASS_TABLE,place)
	$(call CLASS_TABLE,global_route)

slack-classes: slack-classes-early $(FLOW_BUILD)/hold/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/hold/aracari_lzc.odb STAGE_SDC=$(CONSTRAINTS)/aracari_lzc.func.sdc STAGE_OUTPUT_DIR=$(SLACK_CLASSES) \
		STAGE_CLOCK_TREE=1 CLASS_STAGE=routed CLASS_SPEF=$(FLOW_BUILD)/hold/slow.spef \
		$(call router,flow/slack_classes.tcl,$(SLACK_CLASSES)/routed.log)
	$(call CLASS_TABLE,routed)
