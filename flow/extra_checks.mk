# Checks beyond the release run

.PHONY: drc-extra eco-drc-extra ir-ideal ir-straps straps

EXTRA_CONFIG := signoff/aracari_lzc$(if $(filter b1024,$(VARIANT)),_b1024)_extra.toml
EXTRA_CORES ?= 4

# The kit's extra DRC rules, which a release run leaves out at this size. Sign-off splits them into six runs only
# when it has more than two cores, and on one core they take 2.5 hours on the standard block.
DRC_EXTRA_OUT ?= $(BUILD)/signoff/drc-extra
drc-extra: $(FLOW_BUILD)/finish/aracari_lzc.gds
	signoff run $(EXTRA_CONFIG) --only drc -D build=$(BUILD) -j $(EXTRA_CORES) --out $(DRC_EXTRA_OUT)

# The same rules on the ECO's GDS and DEF as they stand in ECO_DRC_FOLDER. No stage is made first, so that the
# layout of a release run can be checked from its own build folder.
ECO_DRC_FOLDER ?= $(ECO_BUILD)/finish
ECO_DRC_EXTRA_OUT ?= $(BUILD)/signoff/eco-drc-extra
eco-drc-extra:
	sha256sum $(ECO_DRC_FOLDER)/aracari_lzc.gds $(ECO_DRC_FOLDER)/aracari_lzc.def
	signoff run $(EXTRA_CONFIG) --only drc -D build=$(BUILD) -D layout=$(ECO_DRC_FOLDER) -j $(EXTRA_CORES) \
		--out $(ECO_DRC_EXTRA_OUT)

# Static IR drop with the block's TopMetal1 pins as ideal supplies
IR_IDEAL_OUT ?= $(BUILD)/signoff/ir-ideal
ir-ideal: $(FLOW_BUILD)/finish/aracari_lzc.gds
	signoff run $(EXTRA_CONFIG) --only power,ir -D build=$(BUILD) -j $(EXTRA_CORES) --out $(IR_IDEAL_OUT)

# Static IR drop fed from the chip's TopMetal2 straps, through the product's own configuration
IR_STRAPS_OUT ?= $(BUILD)/signoff/ir-straps
ir-straps: $(FLOW_BUILD)/finish/aracari_lzc.gds
	signoff run $(CONFIG) --only power,ir -j $(EXTRA_CORES) --out $(IR_STRAPS_OUT)

# Feed points under the chip's TopMetal2 straps, as the specification derives them: VDD and VSS straps 5 um wide
# at a 200 um pitch, 5 um apart, the first VDD strap centred 100 um above the die's south edge
STRAP_ARGS := --pitch 200 --width 5 --offset VDD=100 --offset VSS=110
STRAPS_FILE := signoff/aracari_lzc$(if $(filter standard,$(VARIANT)),,_$(VARIANT)).straps.toml
STRAPS_NEW ?= $(FLOW_BUILD)/straps/$(notdir $(STRAPS_FILE))

# Regenerate the feed points from the final DEF, and fail if the committed file is not the same. A stale file
# is replaced, so that the new one can be committed.
STRAPS_DEF ?= $(FLOW_BUILD)/finish/aracari_lzc.def
straps: $(FLOW_BUILD)/finish/aracari_lzc.gds
	@mkdir -p $(dir $(STRAPS_NEW))
	$(PYTHON) scripts/strap_sources.py $(STRAPS_DEF) $(STRAP_ARGS) --out $(STRAPS_NEW)
	@if cmp -s $(STRAPS_NEW) $(STRAPS_FILE); then \
		echo "straps: $(STRAPS_FILE) is current"; \
	else \
		diff -u $(STRAPS_FILE) $(STRAPS_NEW) | head -n 20; cp $(STRAPS_NEW) $(STRAPS_FILE); \
		echo "straps: $(STRAPS_FILE) was stale or missing and is rewritten; commit it"; exit 1; \
	fi
