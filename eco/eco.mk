# Metal-only ECO on the routed layout of release 1.2

ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO_BUILD)/rtl
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))

.PHONY: eco-rtl

# Patched copy of the RTL, redone when the RTL or a patch changes in content
eco-rtl: $(ECO_RTL)/applied

$(ECO_RTL)/inputs.sha256: FORCE
	$(call update_sums,$(RTL_FILES) $(ECO_PATCHES),)

$(ECO_RTL)/applied: $(ECO_RTL)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_BUILD)/copy && mkdir -p $(ECO_BUILD)/copy/rtl
	cp $(RTL_FILES) $(ECO_BUILD)/copy/rtl/
	for patch in $(ECO_PATCHES); do \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_BUILD)/copy < $$patch > $(ECO_BUILD)/copy/patch.log 2>&1 \
			|| { cat $(ECO_BUILD)/copy/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
		echo "eco: applied $$patch"; \
	done
	cp $(ECO_BUILD)/copy/rtl/*.sv $(@D)/
	rm -rf $(ECO_BUILD)/copy
	touch $@
