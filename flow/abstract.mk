# Abstract checks

ABSTRACT_SCRIPT ?= scripts/compare_abstract.py
ABSTRACT_REFERENCE ?= flow/abstract_release_1_3.txt
ABSTRACT_COMPARE := $(FLOW_BUILD)/handoff/abstract_compare.txt

.PHONY: compare-abstract compare-standard pin-order

# Compare the hand-off LEF with release 1.3's outline, pins, edge order, supply shapes and obstruction layers
# The report is written on a failed comparison too, and its last line holds the verdict.
compare-abstract: handoff
	rm -f $(ABSTRACT_COMPARE)
	set -o pipefail; $(PYTHON) $(ABSTRACT_SCRIPT) $(ABSTRACT_REFERENCE) $(FLOW_BUILD)/handoff/aracari_lzc.lef \
		| tee $(ABSTRACT_COMPARE)

# Compare the hand-off LEF with the standard product's: pins, layers, edges and order judged, the outline, pin
# positions and supply stripes listed. The standard's LEF is read as it stands and never built from here, so a
# missing one fails the comparison.
STANDARD_LEF ?= build/flow/handoff/aracari_lzc.lef
STANDARD_COMPARE := $(FLOW_BUILD)/handoff/standard_compare.txt

compare-standard: handoff
	rm -f $(STANDARD_COMPARE)
	set -o pipefail; $(PYTHON) $(ABSTRACT_SCRIPT) --derivative $(STANDARD_LEF) $(FLOW_BUILD)/handoff/aracari_lzc.lef \
		| tee $(STANDARD_COMPARE)

# Check the signal pins of the hand-off LEF along each edge against the hub's pin order
PIN_ORDER_LEF ?= $(FLOW_BUILD)/handoff/aracari_lzc.lef
pin-order: handoff
	$(PYTHON) $(ABSTRACT_SCRIPT) --pin-order flow/pin_order.txt $(PIN_ORDER_LEF)
