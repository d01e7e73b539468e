# layout through placement by laypnr: one stage a script under flow/, a checkpoint (.odb, .def, .v) after each,
# and the scan chain list from placement

LAYOUT_ROUTER := laypnr
LAYOUT_THREADS := 4
layout_common := flow/common/setup.tcl flow/common/grid.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/report.tcl \
	flow/common/settings.tcl

PORT_NETLIST ?= build/synth/ipp_port/ipp_port.v
TOP_NETLIST ?= build/synth/shiyan_ipp/shiyan_ipp.v
PORT_LAYOUT := build/layout/ipp_port
TOP_LAYOUT := build/layout/shiyan_ipp
PORT_PLACED_DEF := $(PORT_LAYOUT)/4_place.def
PORT_PLACED_NETLIST := $(PORT_LAYOUT)/4_place.v
TOP_PLACED_DEF := $(TOP_LAYOUT)/4_place.def

# the top is placed against the placed partition's abstract and timing views; a later database may stand in here
PORT_ABSTRACT_SOURCE ?= $(PORT_LAYOUT)/4_place.odb
PORT_LEF := $(PORT_LAYOUT)/ipp_port.lef
PORT_LIBS := $(PORT_LAYOUT)/ipp_port_slow.lib $(PORT_LAYOUT)/ipp_port_typical.lib $(PORT_LAYOUT)/ipp_port_fast.lib

CI_LAYOUT ?= place-port
CI_LAYOUT_CHECKS ?= check-floorplan-port check-floorplan-fails

.PHONY: layout place-port place-top floorplan-port floorplan-top abstract-port check-floorplan check-floorplan-port \
	check-floorplan-top check-floorplan-fails check-floorplan-final-fails layout-pictures FORCE
layout: place-port place-top
floorplan-port: $(PORT_LAYOUT)/1_floorplan.odb
place-port: $(PORT_LAYOUT)/4_place.odb
abstract-port: $(PORT_LEF) $(PORT_LIBS)
floorplan-top: $(TOP_LAYOUT)/1_floorplan.odb
place-top: $(TOP_LAYOUT)/4_place.odb
FORCE:

# A stage runs again only when the content of an input changes: each stage depends on a file of its inputs'
# sums, which is rewritten only when a sum differs. The sums go through a file of each make's own, since the two
# grades' chains of make signoff read the shared stages side by side.
%.sums: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# $(call layout_stage,level,stage,netlist,sdc,extra lef,extra liberty)
define layout_stage
	DESIGN=$(1) LAYOUT_DIR=$(@D) NETLIST=$(3) SDC_FILE=$(4) EXTRA_LEF="$(5)" EXTRA_LIBERTY="$(6)" \
	LAYOUT_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_ROUTER) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1)/$(2).tcl > $(@D)/$(2).log 2>&1 \
		|| { tail -40 $(@D)/$(2).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(@D)/$(2).log
	@if grep -E 'STA-[0-9]+.*(not found|matches nothing)' $(@D)/$(2).log; then \
		echo "$(2): a constraint matches nothing"; exit 1; fi
endef

port_inputs = $(layout_common) flow/ipp_port/settings.tcl $(PORT_NETLIST) constraints/ipp_port.func.sdc build/platform/asap7.done
port_stage = $(call layout_stage,ipp_port,$(1),$(PORT_NETLIST),constraints/ipp_port.func.sdc)

$(PORT_LAYOUT)/1_floorplan.sums: flow/ipp_port/floorplan.tcl $(port_inputs)
$(PORT_LAYOUT)/2_pdn.sums: flow/ipp_port/pdn.tcl $(port_inputs) $(PORT_LAYOUT)/1_floorplan.odb
$(PORT_LAYOUT)/3_scan.sums: flow/ipp_port/scan_swap.tcl $(port_inputs) $(PORT_LAYOUT)/2_pdn.odb
$(PORT_LAYOUT)/4_place.sums: flow/ipp_port/place.tcl $(port_inputs) $(PORT_LAYOUT)/3_scan.odb

$(PORT_LAYOUT)/1_floorplan.odb $(PORT_LAYOUT)/1_floorplan.def &: $(PORT_LAYOUT)/1_floorplan.sums
	$(call port_stage,floorplan)
$(PORT_LAYOUT)/2_pdn.odb $(PORT_LAYOUT)/2_pdn.def &: $(PORT_LAYOUT)/2_pdn.sums
	$(call port_stage,pdn)
$(PORT_LAYOUT)/3_scan.odb $(PORT_LAYOUT)/3_scan.def &: $(PORT_LAYOUT)/3_scan.sums
	$(call port_stage,scan_swap)
$(PORT_LAYOUT)/4_place.odb $(PORT_LAYOUT)/4_place.def $(PORT_LAYOUT)/4_place.v \
		$(PORT_LAYOUT)/scan_chains.txt &: $(PORT_LAYOUT)/4_place.sums
	$(call port_stage,place)
	@if grep -E 'unconstrained endpoints|PSM-9098' $(@D)/place.log; then echo "place: an endpoint is unconstrained or a supply is cut off"; exit 1; fi

# abstract and one timing view a corner, each in a session of its own, from constraints without driving cells
$(PORT_LAYOUT)/views.sdc: constraints/ipp_port.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(PORT_LAYOUT)/abstract.sums: flow/ipp_port/abstract.tcl $(layout_common) $(PORT_ABSTRACT_SOURCE) $(PORT_LAYOUT)/views.sdc
$(PORT_LEF) $(PORT_LIBS) &: $(PORT_LAYOUT)/abstract.sums
	for corner in slow typical fast; do \
		DESIGN=ipp_port LAYOUT_DIR=$(@D) SOURCE_DB=$(PORT_ABSTRACT_SOURCE) SDC_FILE=$(PORT_LAYOUT)/views.sdc VIEW_CORNER=$$corner \
		LAYOUT_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_ROUTER) -threads $(LAYOUT_THREADS) -no_splash -exit flow/ipp_port/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
			|| { tail -40 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

top_inputs = $(layout_common) flow/shiyan_ipp/settings.tcl $(TOP_NETLIST) constraints/shiyan_ipp.func.sdc build/platform/asap7.done \
	$(PORT_LEF) $(PORT_LAYOUT)/ipp_port_slow.lib
top_stage = $(call layout_stage,shiyan_ipp,$(1),$(TOP_NETLIST),constraints/shiyan_ipp.func.sdc,$(PORT_LEF),$(PORT_LAYOUT)/ipp_port_slow.lib)

$(TOP_LAYOUT)/1_floorplan.sums: flow/shiyan_ipp/floorplan.tcl $(top_inputs)
$(TOP_LAYOUT)/2_pdn.sums: flow/shiyan_ipp/pdn.tcl $(top_inputs) $(TOP_LAYOUT)/1_floorplan.odb
$(TOP_LAYOUT)/3_scan.sums: flow/shiyan_ipp/scan_swap.tcl $(top_inputs) $(TOP_LAYOUT)/2_pdn.odb
$(TOP_LAYOUT)/4_place.sums: flow/shiyan_ipp/place.tcl $(top_inputs) $(TOP_LAYOUT)/3_scan.odb

$(TOP_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/1_floorplan.def &: $(TOP_LAYOUT)/1_floorplan.sums
	$(call top_stage,floorplan)
$(TOP_LAYOUT)/2_pdn.odb $(TOP_LAYOUT)/2_pdn.def &: $(TOP_LAYOUT)/2_pdn.sums
	$(call top_stage,pdn)
$(TOP_LAYOUT)/3_scan.odb $(TOP_LAYOUT)/3_scan.def &: $(TOP_LAYOUT)/3_scan.sums
	$(call top_stage,scan_swap)
$(TOP_LAYOUT)/4_place.odb $(TOP_LAYOUT)/4_place.def $(TOP_LAYOUT)/4_place.v \
		$(TOP_LAYOUT)/scan_chains.txt &: $(TOP_LAYOUT)/4_place.sums
	$(call top_stage,place)
	@if grep -E 'unconstrained endpoints|PSM-9098' $(@D)/place.log; then echo "place: an endpoint is unconstrained or a supply is cut off"; exit 1; fi

# floorplan and scan targets on the placed design and the flow's settings; the routed wiring is judged by the
# sign-off routing check and the M7 track check
# A level without a placed design of its own, such as the ECO's, is judged on its final DEF, with the clock tree
# and hold cells named in UTILIZATION_SKIP left out of the placed utilization.
FLOORPLAN_PORT_DEF ?= $(PORT_PLACED_DEF)
FLOORPLAN_TOP_DEF ?= $(TOP_PLACED_DEF)
FLOORPLAN_PORT_LEF ?= $(PORT_LEF)
UTILIZATION_SKIP ?=
check_floorplan = PLATFORM_DIR=$(PLATFORM_DIR) UTILIZATION_SKIP="$(UTILIZATION_SKIP)" \
	openroad -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: check-floorplan-port check-floorplan-top
# a release whose stages come from more than one folder names its stage scripts and settings folder
FLOORPLAN_PORT_STAGES ?=
FLOORPLAN_TOP_STAGES ?=
FLOORPLAN_FLOW_DIR ?= flow
check-floorplan-port: $(FLOORPLAN_PORT_DEF)
	LEVEL=ipp_port DEF_FILE=$(FLOORPLAN_PORT_DEF) FLOW_DIR=$(FLOORPLAN_FLOW_DIR) STAGE_SCRIPTS="$(FLOORPLAN_PORT_STAGES)" \
		$(check_floorplan)
check-floorplan-top: $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_PORT_LEF)
	LEVEL=shiyan_ipp DEF_FILE=$(FLOORPLAN_TOP_DEF) EXTRA_LEF=$(FLOORPLAN_PORT_LEF) FLOW_DIR=$(FLOORPLAN_FLOW_DIR) \
		STAGE_SCRIPTS="$(FLOORPLAN_TOP_STAGES)" $(check_floorplan)

# The check runs once on each wrong setting, stage script or placement and must fail on that item. The settings
# items need no placed design, so the top's are run without one: the run then fails as a whole, and only the item
# tells the wrong input apart.
floorplan_cases ?= build/layout/floorplan_cases
# $(call expect_failure,item,environment)
expect_failure = if $(2) $(check_floorplan) > $(floorplan_cases)/check.log 2>&1; then \
		echo "the floorplan check passed a wrong input ($(1))"; exit 1; fi; \
	grep 'FAIL $(1)' $(floorplan_cases)/check.log || { cat $(floorplan_cases)/check.log; exit 1; }
# $(call edited_flow,level,script,sed expression): a copy of the flow with one stage script changed
edited_flow = rm -rf $(floorplan_cases)/flow && cp -r flow $(floorplan_cases)/flow && \
	sed -i -E '$(3)' $(floorplan_cases)/flow/$(1)/$(2) && ! cmp -s flow/$(1)/$(2) $(floorplan_cases)/flow/$(1)/$(2)
check-floorplan-fails: $(PORT_PLACED_DEF)
	rm -rf $(floorplan_cases) && mkdir -p $(floorplan_cases)
	if LEVEL=shiyan_ipp $(check_floorplan) > $(floorplan_cases)/settings.log 2>&1; then \
		echo "the floorplan check passed without a placed design"; exit 1; fi
	grep -E '^(PASS routing-layers|PASS stage-layers|FAIL placed-design)' $(floorplan_cases)/settings.log | cut -c1-100
	test $$(grep -c -E '^(PASS routing-layers|PASS stage-layers)' $(floorplan_cases)/settings.log) = 2
	$(call expect_failure,routing-layers,LEVEL=ipp_port SETTING='top_routing_layer M7')
	$(call expect_failure,routing-layers,LEVEL=shiyan_ipp SETTING='m7_reserved_pitch 0.128')
	$(call edited_flow,ipp_port,route.tcl,s/-top_routing_layer \$$top_routing_layer/-top_routing_layer M7/)
	$(call expect_failure,stage-layers,LEVEL=ipp_port FLOW_DIR=$(floorplan_cases)/flow)
	$(call edited_flow,ipp_port,cts.tcl,/^set_routing_layers/d)
	$(call expect_failure,stage-layers,LEVEL=ipp_port FLOW_DIR=$(floorplan_cases)/flow)
	$(call edited_flow,shiyan_ipp,route.tcl,/dbObstruction_create/d)
	$(call expect_failure,stage-layers,LEVEL=shiyan_ipp FLOW_DIR=$(floorplan_cases)/flow)
	$(call edited_flow,eco,common.tcl,s/-top_routing_layer \$$top_routing_layer\]/-top_routing_layer M7]/)
	$(call expect_failure,stage-layers,LEVEL=ipp_port STAGE_SCRIPTS=$(floorplan_cases)/flow/eco/common.tcl)
	$(call expect_failure,scan-chains,LEVEL=ipp_port DEF_FILE=$(PORT_PLACED_DEF) SETTING='scan_chains 7')
	sed -E '0,/fakeram7_128x64 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN/s//fakeram7_128x64 + FIXED ( \1 \2 ) N/' \
		$(PORT_PLACED_DEF) > $(floorplan_cases)/flipped.def
	$(call expect_failure,macros,LEVEL=ipp_port DEF_FILE=$(floorplan_cases)/flipped.def)
	sed -E 's/^( *- )scan_en \+ NET scan_en /\1spare_en + NET scan_en /; s/\( PIN scan_en \)/( PIN spare_en )/' \
		$(PORT_PLACED_DEF) > $(floorplan_cases)/renamed.def
	$(call expect_failure,pin-sides,LEVEL=ipp_port DEF_FILE=$(floorplan_cases)/renamed.def)
	sed -E '0,/^( *- \S+ \S+_ASAP7_75t_\S+) \+ PLACED \( [0-9]+ [0-9]+ \) \S+ ;/s//\1 ;/' \
		$(PORT_PLACED_DEF) > $(floorplan_cases)/unplaced.def
	$(call expect_failure,keep-outs,LEVEL=ipp_port DEF_FILE=$(floorplan_cases)/unplaced.def)
	@echo "PASS: the floorplan check refused wrong routing layers and reserved tracks in the settings and the stages, a procedure's routing options included, a wrong chain count, a flipped macro, a pin of no side and an unplaced cell"

# A routed partition stands in for a placed one only with its clock tree and hold cells left out. Counted with
# them, its utilization must fail.
check-floorplan-final-fails: $(PORT_LAYOUT)/final.def
	@mkdir -p $(floorplan_cases)
	$(call expect_failure,utilization,LEVEL=ipp_port DEF_FILE=$(PORT_LAYOUT)/final.def)
	@echo "PASS: the floorplan check refused the routed partition counted with its clock tree and hold cells"

# pictures of the placed levels
layout_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/layout_picture.tcl
layout-pictures: $(PORT_LAYOUT)/4_place.png $(TOP_LAYOUT)/4_place.png
$(PORT_LAYOUT)/4_place.png: $(PORT_PLACED_DEF) scripts/layout_picture.tcl
	DEF_FILE=$< PNG_FILE=$@ $(layout_picture) > $(@D)/picture.log 2>&1
$(TOP_LAYOUT)/4_place.png: $(TOP_PLACED_DEF) $(PORT_LEF) scripts/layout_picture.tcl
	DEF_FILE=$< PNG_FILE=$@ EXTRA_LEF=$(PORT_LEF) $(layout_picture) > $(@D)/picture.log 2>&1
