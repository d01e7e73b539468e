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

# a committed picture of the region that the partition's ECO touched: the added cells and the wires of the nets
# they connect to, drawn from the ECO's final DEF
eco_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/eco_picture.tcl
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/layout/ipp_port/final.def scripts/eco_picture.tcl
	DEF_FILE=$(ECO_DIR)/layout/ipp_port/final.def ECO_CELLS='eco_* u_lookup.u_update.counter_clear*' \
		PNG_FILE=runs/eco-counter-clear/ipp_port_eco.png PNG_WIDTH=600 $(eco_picture) > $(ECO_DIR)/picture.log 2>&1
	grep 'eco picture' $(ECO_DIR)/picture.log
