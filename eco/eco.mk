# the ECO's copy of the frozen design: rtl/ and tb/ with the ECO's patches, and design descriptions that point at it
ECO_DIR ?= build/eco
eco_inputs := $(wildcard rtl/*.sv tb/*.sv) design.json designs/ipp_port.json eco/rtl.patch eco/tb.patch eco/bench.json \
	scripts/eco_copy.py
.PHONY: eco-copy
eco-copy: $(ECO_DIR)/copy.done
$(ECO_DIR)/copy.sums: $(eco_inputs)
$(ECO_DIR)/copy.done: $(ECO_DIR)/copy.sums
	$(PYTHON) scripts/eco_copy.py $(ECO_DIR)/src
	touch $@
