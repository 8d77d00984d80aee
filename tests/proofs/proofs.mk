# Clock gate proofs

PROOFS_BUILD := $(BUILD)/proofs
PROOF_JOBS ?= 3
PROOF_TIMEOUT ?= 3600
PROOFS_RELEASE_COMMIT := e183a11

.PHONY: proofs

# Root gate and AHB-Lite response gate by SymbiYosys on the RTL, and the root gate on release 1.2's RTL,
# taken from its commit, where scan mode must give a counterexample
proofs:
	@mkdir -p $(PROOFS_BUILD)
	rm -rf $(PROOFS_BUILD)/release-1.2
	$(PYTHON) tests/gating/make_reference.py --commit $(PROOFS_RELEASE_COMMIT) --keep-names --out $(PROOFS_BUILD)/release-1.2
	$(PYTHON) tests/proofs/prove.py --build $(PROOFS_BUILD) --release-rtl $(PROOFS_BUILD)/release-1.2 \
		--jobs $(PROOF_JOBS) --timeout $(PROOF_TIMEOUT)
