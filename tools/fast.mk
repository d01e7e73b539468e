# The fast speed grade, release 1.5: release 1.5's copy of the RTL (tools/r15.mk) synthesized by gatesyn for
# core_clk at 1.2 GHz,
# and laid out by laypnr with release 1.3.1's rules (tools/r13.mk), given the fast grade's netlists,
# constraints, settings and build folder.

FAST_DIR ?= build/fast
# The tree builder balances each partition by its views at the registers' mean insertion plus this margin, so
# that it leaves the partitions early and the trim's delay chain brings them to the top's mean. With release
# 1.5's partition and release 1.3.1's 12 ps the builder left them 27 to 32 ps late, with no chain to take out
# (trial f2); at 50 ps it made the top's own tree 35 ps longer and a scan input's hold into cfg_clk's registers
# failed by 123 ps (trial f4); at 30 ps the trim brings them within 4 ps (trial f5).
FAST_TREE_MARGIN := 30
FAST_PORT_NETLIST := $(FAST_DIR)/synth/ipp_port/ipp_port.v
FAST_TOP_NETLIST := $(FAST_DIR)/synth/shiyan_ipp/shiyan_ipp.v
fast_variables = R13_DIR=$(FAST_DIR) R13_PORT_NETLIST=$(FAST_PORT_NETLIST) R13_TOP_NETLIST=$(FAST_TOP_NETLIST) \
	R13_PORT_STEM=constraints/ipp_port_1g2 R13_TOP_STEM=constraints/shiyan_ipp_1g2 \
	R13_PORT_SETTINGS=flow/fast/ipp_port/settings.tcl R13_TOP_SETTINGS=flow/fast/shiyan_ipp/settings.tcl \
	R13_EXTRA_INPUTS=flow/fast/common.tcl R13_COPY=$(R15_DIR) R13_TREE_MARGIN=$(FAST_TREE_MARGIN)

# synthesis of release 1.5's copy against the fast grade's constraints
fast_synth_sdcs = constraints/ipp_port_1g2.func.sdc constraints/ipp_port_r13.func.sdc constraints/ipp_port.func.sdc
$(FAST_PORT_NETLIST): tools/synth.tcl tools/synth_fast.tcl $(fast_synth_sdcs) $(R15_DIR)/copy.done | build/platform/asap7.done
	mkdir -p $(@D)
	$(rtl_list) $(R15_DIR)/src/designs/ipp_port.json > $(@D)/ipp_port.files
	gatesyn tools/synth_fast.tcl top=ipp_port files=$(@D)/ipp_port.files sdc=constraints/ipp_port_1g2.func.sdc \
		platform=$(PLATFORM_DIR) out=$(@D) resets=rst_n > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D).log

fast_top_synth_sdcs = constraints/shiyan_ipp_1g2.func.sdc constraints/shiyan_ipp_r13.func.sdc constraints/shiyan_ipp.func.sdc
$(FAST_TOP_NETLIST): tools/synth.tcl tools/synth_fast.tcl $(fast_top_synth_sdcs) $(R15_DIR)/copy.done | build/platform/asap7.done
	mkdir -p $(@D)
	$(rtl_list) $(R15_DIR)/src/design.json > $(@D)/shiyan_ipp.files
	gatesyn tools/synth_fast.tcl top=shiyan_ipp files=$(@D)/shiyan_ipp.files sdc=constraints/shiyan_ipp_1g2.func.sdc \
		platform=$(PLATFORM_DIR) out=$(@D) resets=core_rst_n,cfg_rst_n blackbox=ipp_port > $(@D).log 2>&1 \
		|| { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D).log

# every release 1.3.1 target of the layout, views and checks, for the fast grade: fast-port, fast-top,
# fast-handoff-port, fast-place-top and so on
.PHONY: fast-synth
fast-synth: $(FAST_PORT_NETLIST) $(FAST_TOP_NETLIST)
fast-%: $(FAST_PORT_NETLIST) $(FAST_TOP_NETLIST)
	$(MAKE) --no-print-directory r13-$* $(fast_variables)

# release 1.3.1's own checks on the fast grade's levels: fast-check-flat-timing, fast-check-clock-slew and so on
fast-check-%: $(FAST_PORT_NETLIST) $(FAST_TOP_NETLIST)
	$(MAKE) --no-print-directory $*-r13 $(fast_variables)

# eqcheck: the fast grade's partition against release 1.5's copy of the RTL, as synthesized and as placed
.PHONY: fast-equiv fast-equiv-placed
fast_equiv = $(call equiv_job,$(equiv_root)/ipp_port_1g2.$(1),$(2),$(FAST_DIR)/synth/ipp_port/ipp_port.files,$(FAST_DIR)/synth/ipp_port/stages)
fast-equiv: $(FAST_PORT_NETLIST)
	$(call fast_equiv,synth,$(FAST_PORT_NETLIST))
	$(call equiv_run,$(equiv_root)/ipp_port_1g2.synth)
	grep Verdict $(equiv_root)/ipp_port_1g2.synth/run.log
fast-equiv-placed: $(FAST_PORT_NETLIST)
	$(MAKE) --no-print-directory fast-place-port
	$(call fast_equiv,placed,$(FAST_DIR)/layout/ipp_port/4_place.v)
	$(call equiv_run,$(equiv_root)/ipp_port_1g2.placed)
	grep Verdict $(equiv_root)/ipp_port_1g2.placed/run.log
