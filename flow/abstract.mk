# Abstract against release 1.3

ABSTRACT_SCRIPT ?= scripts/compare_abstract.py
ABSTRACT_REFERENCE ?= flow/abstract_release_1_3.txt
ABSTRACT_COMPARE := $(FLOW_BUILD)/handoff/abstract_compare.txt

.PHONY: compare-abstract

# Compare the hand-off LEF with release 1.3's outline, pins, edge order, supply shapes and obstruction layers
# The report is written on a failed comparison too, and its last line holds the verdict.
compare-abstract: handoff
	rm -f $(ABSTRACT_COMPARE)
	set -o pipefail; $(PYTHON) $(ABSTRACT_SCRIPT) $(ABSTRACT_REFERENCE) $(FLOW_BUILD)/handoff/aracari_lzc.lef \
		| tee $(ABSTRACT_COMPARE)
