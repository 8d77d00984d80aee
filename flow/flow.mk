# Layout flow through placement

FLOW_BUILD := $(BUILD)/flow
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/open.tcl flow/settings.tcl $(SDC_FILES)

.PHONY: synth floorplan scan place report picture equivalence early check-floorplan FORCE

synth: $(FLOW_BUILD)/synth/aracari_lzc.v
floorplan: $(FLOW_BUILD)/floorplan/aracari_lzc.odb
scan: $(FLOW_BUILD)/scan/aracari_lzc.odb
place: $(FLOW_BUILD)/place/aracari_lzc.odb
report: $(FLOW_BUILD)/report/report.log
picture: $(FLOW_BUILD)/picture/aracari_lzc.png
equivalence: $(FLOW_BUILD)/equivalence/pass
early: $(FLOW_BUILD)/early/pass

# A stage reruns when the content of its inputs changes, not their dates, since the checkout is laid anew
# and the build folder is kept. Each inputs.sha256 is rewritten only when the sums differ.
update_sums = @mkdir -p $(@D); { sha256sum $(1); echo "$(2)"; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@D) inputs changed"; fi

$(FLOW_BUILD)/%/inputs.sha256: FORCE
	$(call update_sums,$(STAGE_INPUTS_$*),$(STAGE_TOOL_$*))

STAGE_INPUTS_synth = $(RTL_FILES) design.json $(SYNTHESIS_SCRIPT) $(SDC_FILES)
STAGE_TOOL_synth = $(SYNTHESIS_VERSION)
STAGE_INPUTS_floorplan = flow/floorplan.tcl flow/pin_order.txt $(FLOW_COMMON)
STAGE_TOOL_floorplan = $(ROUTER_VERSION)
STAGE_INPUTS_scan = flow/scan_swap.tcl $(FLOW_COMMON)
STAGE_TOOL_scan = $(ROUTER_VERSION)
STAGE_INPUTS_place = flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
STAGE_TOOL_place = $(ROUTER_VERSION)
STAGE_INPUTS_report = flow/report.tcl $(FLOW_COMMON)
STAGE_TOOL_report = $(ROUTER_VERSION)
STAGE_INPUTS_picture = flow/picture.tcl flow/settings.tcl
STAGE_TOOL_picture =
STAGE_INPUTS_equivalence = $(RTL_FILES) design.json $(EQUIVALENCE_JOB) tools/remove_scan_ports.py
STAGE_TOOL_equivalence = $(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION)
STAGE_INPUTS_early = $(CONFIG) $(SDC_FILES)
STAGE_TOOL_early =

# Synthesis
$(FLOW_BUILD)/synth/aracari_lzc.v: $(FLOW_BUILD)/synth/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -rf $(@D)/stages
	$(call synthesis,$(@D),$(RTL_FILES))

# Floorplan, pins and power grid
$(FLOW_BUILD)/floorplan/aracari_lzc.odb: $(FLOW_BUILD)/floorplan/inputs.sha256 $(FLOW_BUILD)/synth/aracari_lzc.v
	STAGE_INPUT_NETLIST=$(FLOW_BUILD)/synth/aracari_lzc.v STAGE_SDC=constraints/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/floorplan.tcl,$(@D)/floorplan.log)

# Scan flops
$(FLOW_BUILD)/scan/aracari_lzc.odb: $(FLOW_BUILD)/scan/inputs.sha256 $(FLOW_BUILD)/floorplan/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/floorplan/aracari_lzc.odb STAGE_SDC=constraints/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/scan_swap.tcl,$(@D)/scan.log)

# Placement and scan stitch
$(FLOW_BUILD)/place/aracari_lzc.odb: $(FLOW_BUILD)/place/inputs.sha256 $(FLOW_BUILD)/scan/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/scan/aracari_lzc.odb STAGE_SDC=constraints/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/place.tcl,$(@D)/place.log)

# Timing, congestion and utilization
$(FLOW_BUILD)/report/report.log: $(FLOW_BUILD)/report/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	STAGE_INPUT_DB=$(FLOW_BUILD)/place/aracari_lzc.odb STAGE_SDC=constraints/aracari_lzc.sdc STAGE_OUTPUT_DIR=$(@D) \
		$(call router,flow/report.tcl,$@.new)
	mv $@.new $@
	grep -E 'worst slack|tns|Design area|GRT-9010|GRT-0096|overflow' $@ || true

# Picture of the placed layout
$(FLOW_BUILD)/picture/aracari_lzc.png: $(FLOW_BUILD)/picture/inputs.sha256 $(FLOW_BUILD)/place/aracari_lzc.odb
	PICTURE_DEF=$(FLOW_BUILD)/place/aracari_lzc.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 \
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
check-floorplan: $(FLOW_BUILD)/place/aracari_lzc.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/place/aracari_lzc.def \
		--chains $(FLOW_BUILD)/place/scan_chains.txt --settings flow/settings.tcl --pins flow/pin_order.txt
