# Clock gate and held BUDGET write proofs

PROOFS_BUILD := $(BUILD)/proofs
PROOF_JOBS ?= 3
PROOF_TIMEOUT ?= 3600
PROOFS_RELEASE_COMMIT := e183a11

# Release 1.2's commit has no proofs, so its helper invariants come from release 1.3's commit, where they
# were written for the same registers
PROOFS_INVARIANTS_COMMIT := 7b906d8

.PHONY: proofs

# Root gate and AHB-Lite response gate by SymbiYosys on the RTL, and the root gate on release 1.2's RTL,
# taken from its commit, where scan mode must give a counterexample
proofs:
	@mkdir -p $(PROOFS_BUILD)
	rm -rf $(PROOFS_BUILD)/release-1.2
	$(PYTHON) tests/gating/make_reference.py --commit $(PROOFS_RELEASE_COMMIT) --keep-names --out $(PROOFS_BUILD)/release-1.2
	git show $(PROOFS_INVARIANTS_COMMIT):tests/proofs/root_gate_invariants.vh > $(PROOFS_BUILD)/release-1.2/root_gate_invariants.vh
	$(PYTHON) tests/proofs/prove.py --build $(PROOFS_BUILD) --release-rtl $(PROOFS_BUILD)/release-1.2 \
		--release-invariants $(PROOFS_BUILD)/release-1.2/root_gate_invariants.vh --jobs $(PROOF_JOBS) --timeout $(PROOF_TIMEOUT)

# Held BUDGET write proofs of the ECO
PROOFS_ECO_BUILD := $(BUILD)/proofs-eco
PROOFS_ECO_RELEASE_COMMIT := 14c972e
PROOF_ECO_TIMEOUT ?= 900

.PHONY: proofs-eco

# The held BUDGET write bound and the AHB-Lite response gate on the patched copy of the RTL, the bound less
# one cycle as the copy's expected counterexample, and the bound on release 1.5's RTL, taken from its commit,
# where a held write must wait longer
proofs-eco: eco-rtl
	@mkdir -p $(PROOFS_ECO_BUILD)
	rm -rf $(PROOFS_ECO_BUILD)/release-1.5
	$(PYTHON) tests/gating/make_reference.py --commit $(PROOFS_ECO_RELEASE_COMMIT) --keep-names \
		--out $(PROOFS_ECO_BUILD)/release-1.5
	$(PYTHON) tests/proofs/prove.py --suite eco --build $(PROOFS_ECO_BUILD) --eco-rtl $(ECO_RTL) \
		--release-1-5-rtl $(PROOFS_ECO_BUILD)/release-1.5 --jobs $(PROOF_JOBS) --timeout $(PROOF_ECO_TIMEOUT)

# Bank store and held BUDGET write proofs of the b1024 derivative
PROOFS_B1024_BUILD ?= $(BUILD)/proofs-b1024
PROOFS_B1024_DESIGN := b1024/design.json
PROOF_B1024_TIMEOUT ?= 900

.PHONY: proofs-b1024

# The store's arbitration, latency, room and wait bounds on the derivative's RTL, with each bound less one and
# faulty copies of the store, among them two with a write ahead of the coding side's read, as expected
# counterexamples, and the held BUDGET write bound at the derivative's clock ratio, where the bound less one
# cycle and release 1.5's control unit must fail
proofs-b1024:
	@mkdir -p $(PROOFS_B1024_BUILD)
	$(PYTHON) tests/proofs/prove.py --suite b1024 --build $(PROOFS_B1024_BUILD) --design $(PROOFS_B1024_DESIGN) \
		--jobs $(PROOF_JOBS) --timeout $(PROOF_B1024_TIMEOUT)
