# Release 1.5's copy of the design (r15/r15.mk): the standard grade synthesizes it by gatesyn as the ECO's copy
# is synthesized, and lays it out by laypnr with release 1.3.1's rules (tools/r13.mk) into build/r15; the fast
# grade synthesizes the same copy (tools/fast.mk).

R15_PORT_NETLIST := $(R15_DIR)/synth/ipp_port/ipp_port.v
R15_TOP_NETLIST := $(R15_DIR)/synth/shiyan_ipp/shiyan_ipp.v
# The tree builder balances each partition by its views at the registers' mean insertion plus this margin. Read
# at the slew with which the top drives each pin, the partitions came out 6 to 13 ps after the top's mean with
# release 1.3.1's 12 ps, with no delay chain to take out; the fast grade's 30 ps leaves them early, for the trim.
R15_TREE_MARGIN := 30
r15_variables = R13_DIR=$(R15_DIR) R13_PORT_NETLIST=$(R15_PORT_NETLIST) R13_TOP_NETLIST=$(R15_TOP_NETLIST) \
	R13_COPY=$(R15_DIR) R13_EQUIV_NAME=ipp_port_r15 R13_TOP_SETTINGS=flow/r15/shiyan_ipp/settings.tcl \
	R13_EXTRA_INPUTS=flow/r15/common.tcl R13_TREE_MARGIN=$(R15_TREE_MARGIN)

.PHONY: r15-synth
$(R15_PORT_NETLIST): tools/synth.tcl constraints/ipp_port.func.sdc $(R15_DIR)/copy.done | build/platform/asap7.done
	$(call synth_copy_port,$(R15_DIR))

$(R15_TOP_NETLIST): tools/synth.tcl constraints/shiyan_ipp.func.sdc $(R15_DIR)/copy.done | build/platform/asap7.done
	$(call synth_copy_top,$(R15_DIR))

# every release 1.3.1 target of the layout, views, equivalence and checks, for the standard grade of release
# 1.5: r15-port, r15-handoff-top, r15-equiv-placed, r15-check-flat-timing and so on
r15-synth: $(R15_PORT_NETLIST) $(R15_TOP_NETLIST)
r15-%: $(R15_PORT_NETLIST) $(R15_TOP_NETLIST)
	$(MAKE) --no-print-directory r13-$* $(r15_variables)
r15-check-%: $(R15_PORT_NETLIST) $(R15_TOP_NETLIST)
	$(MAKE) --no-print-directory $*-r13 $(r15_variables)
