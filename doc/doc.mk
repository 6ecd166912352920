UNIT_COUNT_NETLISTS ?= build/syn/dmc_channel/synth.v build/syn/cahow_dmc/synth.v
UNIT_COUNT_DOC ?= doc/specification.rst

.PHONY: unit-counts

# the table of instances by unit in the specification, rewritten in place from the synthesized netlists
unit-counts: $(UNIT_COUNT_NETLISTS)
	python3 doc/unit_counts.py $(UNIT_COUNT_NETLISTS) --update $(UNIT_COUNT_DOC)
