# Clock gate proofs

PROOFS_BUILD := $(BUILD)/proofs
PROOF_JOBS ?= 3
PROOF_TIMEOUT ?= 3600

.PHONY: proofs

# Root gate and AHB-Lite response gate by SymbiYosys, the root gate also on the patched RTL of eco/
proofs: eco-rtl
	$(PYTHON) tests/proofs/prove.py --build $(PROOFS_BUILD) --patched-rtl $(ECO_RTL) \
		--jobs $(PROOF_JOBS) --timeout $(PROOF_TIMEOUT)
