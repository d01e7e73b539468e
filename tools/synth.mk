# synthesis of the partition alone and of the top around it, by gatesyn

PORT_NETLIST := build/synth/ipp_port/ipp_port.v
TOP_NETLIST := build/synth/shiyan_ipp/shiyan_ipp.v
synth_sources := $(wildcard rtl/*.sv)

.PHONY: synth synth-port synth-top
synth: synth-port synth-top
synth-port: $(PORT_NETLIST)
synth-top: $(TOP_NETLIST)

$(PORT_NETLIST): tools/synth.tcl constraints/ipp_port.func.sdc build/rtl/ipp_port.files $(synth_sources) | build/platform/asap7.done
	mkdir -p $(@D)
	gatesyn tools/synth.tcl top=ipp_port files=build/rtl/ipp_port.files sdc=constraints/ipp_port.func.sdc \
		platform=$(PLATFORM_DIR) out=$(@D) resets=rst_n > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D).log

# the partition is a black box here; its own run times it
$(TOP_NETLIST): tools/synth.tcl constraints/shiyan_ipp.func.sdc build/rtl/shiyan_ipp.files $(synth_sources) | build/platform/asap7.done
	mkdir -p $(@D)
	gatesyn tools/synth.tcl top=shiyan_ipp files=build/rtl/shiyan_ipp.files sdc=constraints/shiyan_ipp.func.sdc \
		platform=$(PLATFORM_DIR) out=$(@D) resets=core_rst_n,cfg_rst_n blackbox=ipp_port > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D).log

# the ECO's copy, synthesized the same way, is the reference netlist of the ECO's equivalence check
ECO_DIR ?= build/eco
ECO_PORT_NETLIST := $(ECO_DIR)/synth/ipp_port/ipp_port.v
ECO_TOP_NETLIST := $(ECO_DIR)/synth/shiyan_ipp/shiyan_ipp.v
.PHONY: eco-synth eco-synth-port eco-synth-top
eco-synth: eco-synth-port eco-synth-top
eco-synth-port: $(ECO_PORT_NETLIST)
eco-synth-top: $(ECO_TOP_NETLIST)

# $(call synth_copy_port,copy folder) and $(call synth_copy_top,copy folder): a patched copy's levels, synthesized
# as the frozen RTL is
define synth_copy_port
	mkdir -p $(@D)
	$(rtl_list) $(1)/src/designs/ipp_port.json > $(@D)/ipp_port.files
	gatesyn tools/synth.tcl top=ipp_port files=$(@D)/ipp_port.files sdc=constraints/ipp_port.func.sdc \
		platform=$(PLATFORM_DIR) out=$(@D) resets=rst_n > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D).log
endef
define synth_copy_top
	mkdir -p $(@D)
	$(rtl_list) $(1)/src/design.json > $(@D)/shiyan_ipp.files
	gatesyn tools/synth.tcl top=shiyan_ipp files=$(@D)/shiyan_ipp.files sdc=constraints/shiyan_ipp.func.sdc \
		platform=$(PLATFORM_DIR) out=$(@D) resets=core_rst_n,cfg_rst_n blackbox=ipp_port > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D).log
endef

$(ECO_PORT_NETLIST): tools/synth.tcl constraints/ipp_port.func.sdc $(ECO_DIR)/copy.done | build/platform/asap7.done
	$(call synth_copy_port,$(ECO_DIR))

$(ECO_TOP_NETLIST): tools/synth.tcl constraints/shiyan_ipp.func.sdc $(ECO_DIR)/copy.done | build/platform/asap7.done
	$(call synth_copy_top,$(ECO_DIR))
