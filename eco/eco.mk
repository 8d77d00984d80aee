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
