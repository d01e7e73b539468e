# Release 1.5's copy of the design: the ECO's copy with the egress mended (r15/rtl.patch) and the testbench's
# cases for the mend (r15/tb.patch), under build/r15/src
R15_DIR ?= build/r15
r15_patches := r15/rtl.patch r15/tb.patch
.PHONY: r15-copy
r15-copy: $(R15_DIR)/copy.done
$(R15_DIR)/copy.sums: $(eco_inputs) $(r15_patches)
$(R15_DIR)/copy.done: $(R15_DIR)/copy.sums
	$(PYTHON) scripts/eco_copy.py $(R15_DIR)/src $(r15_patches)
	touch $@
