# Release 1.3 by laypnr: release 1.2's netlists (the ECO's synthesized copy) laid out anew. Every stage runs
# release 1.2's script with release 1.3's settings (FLOW_SETTINGS=flow/r13/LEVEL/settings.tcl), and the recovery
# stage runs flow/r13/recover.tcl. Every stage writes a database into build/r13/layout/LEVEL, and the hand-off
# views go to build/r13/handoff/LEVEL.

R13_ROUTER := laypnr
R13_THREADS := 4
R13_DIR ?= build/r13
R13_PORT_LAYOUT := $(R13_DIR)/layout/ipp_port
R13_TOP_LAYOUT := $(R13_DIR)/layout/shiyan_ipp
R13_PORT_VIEWS := $(R13_DIR)/handoff/ipp_port
R13_TOP_VIEWS := $(R13_DIR)/handoff/shiyan_ipp
R13_PORT_NETLIST := $(ECO_DIR)/synth/ipp_port/ipp_port.v
R13_TOP_NETLIST := $(ECO_DIR)/synth/shiyan_ipp/shiyan_ipp.v
# the patched copy that the netlists come from, for the checks that simulate its RTL and testbench
R13_COPY := $(ECO_DIR)
# The constraints, settings and netlists of a layout. The fast speed grade runs these rules with its own
# (tools/fast.mk), and each constraints file may source release 1.3.1's and release 1.2's.
R13_PORT_STEM := constraints/ipp_port_r13
R13_TOP_STEM := constraints/shiyan_ipp_r13
R13_PORT_SDC = $(R13_PORT_STEM).func.sdc
R13_TOP_SDC = $(R13_TOP_STEM).func.sdc
R13_PORT_SETTINGS := flow/r13/ipp_port/settings.tcl
R13_TOP_SETTINGS := flow/r13/shiyan_ipp/settings.tcl
# files that a later grade's settings read besides
R13_EXTRA_INPUTS :=
r13_port_own_sdcs = $(R13_PORT_SDC) $(R13_PORT_STEM).shift.sdc
r13_top_own_sdcs = $(R13_TOP_SDC) $(R13_TOP_STEM).shift.sdc
r13_port_sdcs = $(r13_port_own_sdcs) $(filter-out $(r13_port_own_sdcs),constraints/ipp_port_r13.func.sdc \
	constraints/ipp_port_r13.shift.sdc) constraints/ipp_port.func.sdc constraints/ipp_port.shift.sdc
r13_top_sdcs = $(r13_top_own_sdcs) $(filter-out $(r13_top_own_sdcs),constraints/shiyan_ipp_r13.func.sdc \
	constraints/shiyan_ipp_r13.shift.sdc) constraints/shiyan_ipp.func.sdc constraints/shiyan_ipp.shift.sdc
# release 1.3's hold cell targets (the specification, Release 1.3, Targets)
R13_PORT_HOLD_MAX := 1798
R13_TOP_HOLD_MAX := 839
# the stage scripts of each level, for the floorplan check's routing layers
r13_port_stage_scripts = $(addprefix flow/ipp_port/,floorplan.tcl pdn.tcl scan_swap.tcl place.tcl cts.tcl route.tcl finish.tcl) \
	flow/r13/recover.tcl $(wildcard flow/common/*.tcl) flow/r13/common.tcl
r13_top_stage_scripts = $(addprefix flow/shiyan_ipp/,floorplan.tcl pdn.tcl scan_swap.tcl place.tcl cts.tcl route.tcl finish.tcl) \
	flow/r13/recover.tcl $(wildcard flow/common/*.tcl) flow/r13/common.tcl
r13_common := flow/common/setup.tcl flow/common/grid.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/report.tcl \
	flow/common/route_setup.tcl flow/common/settings.tcl flow/r13/common.tcl build/platform/asap7.done

.PHONY: r13-port r13-place-port r13-cts-port r13-route-port r13-recover-port r13-handoff-port r13-top r13-place-top \
	r13-cts-top r13-route-top r13-recover-top r13-handoff-top
r13-place-port: $(R13_PORT_LAYOUT)/4_place.odb
r13-cts-port: $(R13_PORT_LAYOUT)/5_cts.odb
r13-route-port: $(R13_PORT_LAYOUT)/6_2_droute.odb
r13-recover-port: $(R13_PORT_LAYOUT)/6_2_route.odb
r13-port: $(R13_PORT_LAYOUT)/final.gds
r13-place-top: $(R13_TOP_LAYOUT)/4_place.odb
r13-cts-top: $(R13_TOP_LAYOUT)/5_cts.odb
r13-route-top: $(R13_TOP_LAYOUT)/6_2_droute.odb
r13-recover-top: $(R13_TOP_LAYOUT)/6_2_route.odb
r13-top: $(R13_TOP_LAYOUT)/final.gds

# $(call r13_stage,level,script,log name,netlist,constraints,environment)
define r13_stage
	@mkdir -p $(@D)
	DESIGN=$(1) LAYOUT_DIR=$(@D) NETLIST=$(4) SDC_FILE=$(5) $(6) LAYOUT_THREADS=$(R13_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(R13_ROUTER) -threads $(R13_THREADS) -no_splash -exit $(2) > $(@D)/$(3).log 2>&1 \
		|| { tail -40 $(@D)/$(3).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(@D)/$(3).log
	@if grep -E 'STA-[0-9]+.*(not found|matches nothing)' $(@D)/$(3).log; then \
		echo "$(3): a constraint matches nothing"; exit 1; fi
endef

# partition: release 1.2's stage scripts with release 1.3's settings, and release 1.3's recovery
r13_port_inputs = $(r13_common) flow/ipp_port/settings.tcl $(R13_PORT_NETLIST) $(r13_port_sdcs) \
	$(filter-out $(R13_PORT_SETTINGS),flow/r13/ipp_port/settings.tcl) $(R13_EXTRA_INPUTS)
r13_port_own = $(R13_PORT_SETTINGS)
r13_port_stage = $(call r13_stage,ipp_port,$(1),$(2),$(R13_PORT_NETLIST),$(R13_PORT_SDC),FLOW_SETTINGS=$(r13_port_own))

$(R13_PORT_LAYOUT)/1_floorplan.sums: flow/ipp_port/floorplan.tcl $(r13_port_inputs)
$(R13_PORT_LAYOUT)/2_pdn.sums: flow/ipp_port/pdn.tcl $(r13_port_inputs) $(R13_PORT_LAYOUT)/1_floorplan.odb
$(R13_PORT_LAYOUT)/3_scan.sums: flow/ipp_port/scan_swap.tcl $(r13_port_inputs) $(R13_PORT_LAYOUT)/2_pdn.odb
$(R13_PORT_LAYOUT)/4_place.sums: flow/ipp_port/place.tcl $(r13_port_inputs) $(R13_PORT_LAYOUT)/3_scan.odb
$(R13_PORT_LAYOUT)/5_cts.sums: flow/ipp_port/cts.tcl $(r13_port_own) $(r13_port_inputs) $(R13_PORT_LAYOUT)/4_place.odb
$(R13_PORT_LAYOUT)/6_route.sums: flow/ipp_port/route.tcl $(r13_port_own) $(r13_port_inputs) $(R13_PORT_LAYOUT)/5_cts.odb
$(R13_PORT_LAYOUT)/6_3_recover.sums: flow/r13/recover.tcl $(r13_port_own) $(r13_port_inputs) \
	$(R13_PORT_LAYOUT)/6_2_droute.odb
$(R13_PORT_LAYOUT)/final.sums: flow/ipp_port/finish.tcl flow/common/route_gds.py $(r13_port_inputs) $(R13_PORT_LAYOUT)/6_2_route.odb

$(R13_PORT_LAYOUT)/1_floorplan.odb &: $(R13_PORT_LAYOUT)/1_floorplan.sums
	$(call r13_port_stage,flow/ipp_port/floorplan.tcl,floorplan)
$(R13_PORT_LAYOUT)/2_pdn.odb &: $(R13_PORT_LAYOUT)/2_pdn.sums
	$(call r13_port_stage,flow/ipp_port/pdn.tcl,pdn)
$(R13_PORT_LAYOUT)/3_scan.odb &: $(R13_PORT_LAYOUT)/3_scan.sums
	$(call r13_port_stage,flow/ipp_port/scan_swap.tcl,scan_swap)
$(R13_PORT_LAYOUT)/4_place.odb $(R13_PORT_LAYOUT)/4_place.def $(R13_PORT_LAYOUT)/4_place.v \
		$(R13_PORT_LAYOUT)/scan_chains.txt &: $(R13_PORT_LAYOUT)/4_place.sums
	$(call r13_port_stage,flow/ipp_port/place.tcl,place)
	@if grep -E 'unconstrained endpoints|PSM-9098' $(@D)/place.log; then echo "place: an endpoint is unconstrained or a supply is cut off"; exit 1; fi
$(R13_PORT_LAYOUT)/5_cts.odb $(R13_PORT_LAYOUT)/5_cts.v &: $(R13_PORT_LAYOUT)/5_cts.sums
	$(call r13_port_stage,flow/ipp_port/cts.tcl,cts)
$(R13_PORT_LAYOUT)/6_1_groute.odb $(R13_PORT_LAYOUT)/6_2_droute.odb &: $(R13_PORT_LAYOUT)/6_route.sums
	$(call r13_port_stage,flow/ipp_port/route.tcl,route)
$(R13_PORT_LAYOUT)/6_2_route.odb $(R13_PORT_LAYOUT)/clock_insertion.txt $(R13_PORT_LAYOUT)/clock_insertion_slew.txt &: \
		$(R13_PORT_LAYOUT)/6_3_recover.sums
	$(call r13_port_stage,flow/r13/recover.tcl,recover)
$(R13_PORT_LAYOUT)/final.odb $(R13_PORT_LAYOUT)/final.def $(R13_PORT_LAYOUT)/final.v $(R13_PORT_LAYOUT)/final.spef \
		$(R13_PORT_LAYOUT)/final.gds &: $(R13_PORT_LAYOUT)/final.sums
	$(call r13_port_stage,flow/ipp_port/finish.tcl,finish)

# the placed partition's abstract and timing views, against which the top is placed, one corner a session
$(R13_PORT_LAYOUT)/views.sdc: $(r13_port_sdcs)
	@mkdir -p $(@D)
	$(PYTHON) scripts/inline_sdc.py --drop set_driving_cell $(R13_PORT_SDC) > $@
$(R13_PORT_LAYOUT)/abstract.sums: flow/ipp_port/abstract.tcl $(r13_common) $(R13_PORT_LAYOUT)/4_place.odb $(R13_PORT_LAYOUT)/views.sdc
$(R13_PORT_LAYOUT)/ipp_port.lef $(R13_PORT_LAYOUT)/ipp_port_slow.lib $(R13_PORT_LAYOUT)/ipp_port_typical.lib \
		$(R13_PORT_LAYOUT)/ipp_port_fast.lib &: $(R13_PORT_LAYOUT)/abstract.sums
	for corner in slow typical fast; do \
		DESIGN=ipp_port LAYOUT_DIR=$(@D) SOURCE_DB=$(R13_PORT_LAYOUT)/4_place.odb SDC_FILE=$(@D)/views.sdc VIEW_CORNER=$$corner \
		LAYOUT_THREADS=$(R13_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(R13_ROUTER) -threads $(R13_THREADS) -no_splash -exit flow/ipp_port/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
			|| { tail -40 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

# hand-off views of the routed partition, one corner a session, from constraints without driving cells
$(R13_PORT_VIEWS)/views.sdc: $(r13_port_sdcs)
	@mkdir -p $(@D)
	$(PYTHON) scripts/inline_sdc.py --drop set_driving_cell $(R13_PORT_SDC) > $@
$(R13_PORT_VIEWS)/views_shift.sdc: $(r13_port_sdcs)
	@mkdir -p $(@D)
	$(PYTHON) scripts/inline_sdc.py --drop set_driving_cell $(R13_PORT_STEM).shift.sdc > $@
r13_view_inputs := flow/common/route_views.tcl flow/common/view_mend.py flow/common/setup.tcl build/platform/asap7.done
$(R13_PORT_VIEWS)/views.sums: $(r13_view_inputs) flow/common/abstract_lef.py $(R13_PORT_LAYOUT)/final.odb \
	$(R13_PORT_LAYOUT)/final.spef $(R13_PORT_VIEWS)/views.sdc
$(R13_PORT_VIEWS)/views_shift.sums: $(r13_view_inputs) $(R13_PORT_LAYOUT)/final.odb $(R13_PORT_LAYOUT)/final.spef \
	$(R13_PORT_VIEWS)/views_shift.sdc
$(R13_PORT_VIEWS)/ipp_port.lef $(R13_PORT_VIEWS)/ipp_port_slow.lib $(R13_PORT_VIEWS)/ipp_port_typical.lib \
		$(R13_PORT_VIEWS)/ipp_port_fast.lib &: $(R13_PORT_VIEWS)/views.sums
	$(call eco_views,ipp_port,func,slow typical fast,$(R13_PORT_LAYOUT),$(@D),$(@D)/views.sdc)
$(R13_PORT_VIEWS)/ipp_port_shift_slow.lib $(R13_PORT_VIEWS)/ipp_port_shift_fast.lib &: $(R13_PORT_VIEWS)/views_shift.sums
	$(call eco_views,ipp_port,shift,slow fast,$(R13_PORT_LAYOUT),$(@D),$(@D)/views_shift.sdc)

# $(call r13_handoff,level,layout,views,runs,constraints stem)
define r13_handoff
	cp $(2)/final.gds $(3)/$(1).gds
	cp $(2)/final.v $(3)/$(1).v
	cp $(2)/final.spef $(3)/$(1).spef
	$(PYTHON) scripts/inline_sdc.py $(5).func.sdc > $(3)/$(1).func.sdc
	$(PYTHON) scripts/inline_sdc.py $(5).shift.sdc > $(3)/$(1).shift.sdc
	cp $(2)/scan_chains.txt $(3)/$(1).scan_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --dir $(3) --layout $(2) --runs "$(4)" $(call handoff_files,$(1))
endef
r13-handoff-port: $(R13_PORT_VIEWS)/ipp_port.lef $(R13_PORT_VIEWS)/ipp_port_slow.lib $(R13_PORT_VIEWS)/ipp_port_shift_slow.lib \
		$(R13_PORT_LAYOUT)/final.gds $(R13_PORT_LAYOUT)/scan_chains.txt
	$(call r13_handoff,ipp_port,$(R13_PORT_LAYOUT),$(R13_PORT_VIEWS),floorplan pdn scan_swap place cts route recover finish,$(R13_PORT_STEM))

# top: release 1.2's stage scripts with release 1.3's settings, placed against the placed partition's abstract
# and views, then built against the routed partition's views and its registers' mean insertion delay, with
# release 1.3's recovery
r13_top_place_env = FLOW_SETTINGS=$(R13_TOP_SETTINGS) EXTRA_LEF=$(R13_PORT_LAYOUT)/ipp_port.lef EXTRA_LIBERTY=$(R13_PORT_LAYOUT)/ipp_port_slow.lib
r13_top_env = FLOW_SETTINGS=$(R13_TOP_SETTINGS) EXTRA_LEF=$(R13_PORT_LAYOUT)/ipp_port.lef EXTRA_LIBERTY=$(R13_PORT_VIEWS)/ipp_port_slow.lib \
	EXTRA_LIBERTY_FAST=$(R13_PORT_VIEWS)/ipp_port_fast.lib EXTRA_GDS=$(R13_PORT_LAYOUT)/final.gds \
	PORT_CLOCK_INSERTION=$(R13_PORT_LAYOUT)/clock_insertion.txt
r13_top_inputs = $(r13_common) flow/shiyan_ipp/settings.tcl $(R13_TOP_NETLIST) $(r13_top_sdcs) $(R13_PORT_LAYOUT)/ipp_port.lef \
	$(R13_PORT_LAYOUT)/ipp_port_slow.lib $(filter-out $(R13_TOP_SETTINGS),flow/r13/shiyan_ipp/settings.tcl) $(R13_EXTRA_INPUTS)
r13_top_route_inputs = $(r13_top_inputs) $(R13_TOP_SETTINGS) $(R13_PORT_VIEWS)/ipp_port_slow.lib \
	$(R13_PORT_VIEWS)/ipp_port_fast.lib $(R13_PORT_LAYOUT)/clock_insertion.txt $(R13_PORT_LAYOUT)/clock_insertion_slew.txt
# The tree builder balances each partition by the clock tree paths of these copies of its views, which give the
# registers' mean insertion delay and a margin. The builder's balance of the partitions' pins missed by up to
# 29 ps either way (trials v3 to v10); with the margin a partition comes out early, and the trim's delay cells,
# which only add delay, bring it to the top's mean.
R13_TREE_MARGIN := 12
r13_top_cts_env = FLOW_SETTINGS=$(R13_TOP_SETTINGS) EXTRA_LEF=$(R13_PORT_LAYOUT)/ipp_port.lef EXTRA_LIBERTY=$(R13_PORT_LAYOUT)/ipp_port_slow.tree.lib \
	EXTRA_LIBERTY_FAST=$(R13_PORT_LAYOUT)/ipp_port_fast.tree.lib EXTRA_GDS=$(R13_PORT_LAYOUT)/final.gds \
	PORT_CLOCK_INSERTION=$(R13_PORT_LAYOUT)/clock_insertion.txt
# the margin, kept in a file that changes only with it, so that a new margin makes the views again
$(R13_PORT_LAYOUT)/tree_margin.txt: FORCE
	@mkdir -p $(@D)
	@echo $(R13_TREE_MARGIN) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
$(R13_PORT_LAYOUT)/ipp_port_%.tree.lib: $(R13_PORT_VIEWS)/ipp_port_%.lib $(R13_PORT_LAYOUT)/clock_insertion.txt scripts/tree_view.py \
		$(R13_PORT_LAYOUT)/tree_margin.txt
	$(PYTHON) scripts/tree_view.py --lib $< --insertion $(R13_PORT_LAYOUT)/clock_insertion.txt --corner $* \
		--margin $(R13_TREE_MARGIN) > $@
r13_top_place_stage = $(call r13_stage,shiyan_ipp,$(1),$(2),$(R13_TOP_NETLIST),$(R13_TOP_SDC),$(r13_top_place_env))
r13_top_cts_stage = $(call r13_stage,shiyan_ipp,$(1),$(2),$(R13_TOP_NETLIST),$(R13_TOP_SDC),$(r13_top_cts_env))
r13_top_stage = $(call r13_stage,shiyan_ipp,$(1),$(2),$(R13_TOP_NETLIST),$(R13_TOP_SDC),$(r13_top_env))

$(R13_TOP_LAYOUT)/1_floorplan.sums: flow/shiyan_ipp/floorplan.tcl $(r13_top_inputs)
$(R13_TOP_LAYOUT)/2_pdn.sums: flow/shiyan_ipp/pdn.tcl $(r13_top_inputs) $(R13_TOP_LAYOUT)/1_floorplan.odb
$(R13_TOP_LAYOUT)/3_scan.sums: flow/shiyan_ipp/scan_swap.tcl $(r13_top_inputs) $(R13_TOP_LAYOUT)/2_pdn.odb
$(R13_TOP_LAYOUT)/4_place.sums: flow/shiyan_ipp/place.tcl $(r13_top_inputs) $(R13_TOP_LAYOUT)/3_scan.odb
$(R13_TOP_LAYOUT)/5_cts.sums: flow/shiyan_ipp/cts.tcl $(r13_top_route_inputs) $(R13_TOP_LAYOUT)/4_place.odb \
	$(R13_PORT_LAYOUT)/ipp_port_slow.tree.lib $(R13_PORT_LAYOUT)/ipp_port_fast.tree.lib
$(R13_TOP_LAYOUT)/6_route.sums: flow/shiyan_ipp/route.tcl $(r13_top_route_inputs) $(R13_TOP_LAYOUT)/5_cts.odb
$(R13_TOP_LAYOUT)/6_3_recover.sums: flow/r13/recover.tcl $(r13_top_route_inputs) $(R13_TOP_LAYOUT)/6_2_droute.odb
$(R13_TOP_LAYOUT)/final.sums: flow/shiyan_ipp/finish.tcl flow/common/route_gds.py $(r13_top_route_inputs) \
	$(R13_TOP_LAYOUT)/6_2_route.odb $(R13_PORT_LAYOUT)/final.gds

$(R13_TOP_LAYOUT)/1_floorplan.odb &: $(R13_TOP_LAYOUT)/1_floorplan.sums
	$(call r13_top_place_stage,flow/shiyan_ipp/floorplan.tcl,floorplan)
$(R13_TOP_LAYOUT)/2_pdn.odb &: $(R13_TOP_LAYOUT)/2_pdn.sums
	$(call r13_top_place_stage,flow/shiyan_ipp/pdn.tcl,pdn)
$(R13_TOP_LAYOUT)/3_scan.odb &: $(R13_TOP_LAYOUT)/3_scan.sums
	$(call r13_top_place_stage,flow/shiyan_ipp/scan_swap.tcl,scan_swap)
$(R13_TOP_LAYOUT)/4_place.odb $(R13_TOP_LAYOUT)/4_place.def $(R13_TOP_LAYOUT)/4_place.v \
		$(R13_TOP_LAYOUT)/scan_chains.txt &: $(R13_TOP_LAYOUT)/4_place.sums
	$(call r13_top_place_stage,flow/shiyan_ipp/place.tcl,place)
	@if grep -E 'unconstrained endpoints|PSM-9098' $(@D)/place.log; then echo "place: an endpoint is unconstrained or a supply is cut off"; exit 1; fi
$(R13_TOP_LAYOUT)/5_cts.odb $(R13_TOP_LAYOUT)/5_cts.v &: $(R13_TOP_LAYOUT)/5_cts.sums
	$(call r13_top_cts_stage,flow/shiyan_ipp/cts.tcl,cts)
$(R13_TOP_LAYOUT)/6_1_groute.odb $(R13_TOP_LAYOUT)/6_2_droute.odb &: $(R13_TOP_LAYOUT)/6_route.sums
	$(call r13_top_stage,flow/shiyan_ipp/route.tcl,route)
$(R13_TOP_LAYOUT)/6_2_route.odb &: $(R13_TOP_LAYOUT)/6_3_recover.sums
	$(call r13_top_stage,flow/r13/recover.tcl,recover)
$(R13_TOP_LAYOUT)/final.odb $(R13_TOP_LAYOUT)/final.def $(R13_TOP_LAYOUT)/final.v $(R13_TOP_LAYOUT)/final.spef \
		$(R13_TOP_LAYOUT)/final.gds &: $(R13_TOP_LAYOUT)/final.sums
	$(call r13_top_stage,flow/shiyan_ipp/finish.tcl,finish)

# hand-off views of the top against the routed partition's views
$(R13_TOP_VIEWS)/views.sdc: $(r13_top_sdcs)
	@mkdir -p $(@D)
	$(PYTHON) scripts/inline_sdc.py --drop set_driving_cell $(R13_TOP_SDC) > $@
$(R13_TOP_VIEWS)/views_shift.sdc: $(r13_top_sdcs)
	@mkdir -p $(@D)
	$(PYTHON) scripts/inline_sdc.py --drop set_driving_cell $(R13_TOP_STEM).shift.sdc > $@
$(R13_TOP_VIEWS)/views.sums: $(r13_view_inputs) flow/common/abstract_lef.py $(R13_TOP_LAYOUT)/final.odb \
	$(R13_TOP_LAYOUT)/final.spef $(R13_TOP_VIEWS)/views.sdc $(R13_PORT_VIEWS)/ipp_port_slow.lib \
	$(R13_PORT_VIEWS)/ipp_port_typical.lib $(R13_PORT_VIEWS)/ipp_port_fast.lib
$(R13_TOP_VIEWS)/views_shift.sums: $(r13_view_inputs) $(R13_TOP_LAYOUT)/final.odb $(R13_TOP_LAYOUT)/final.spef \
	$(R13_TOP_VIEWS)/views_shift.sdc $(R13_PORT_VIEWS)/ipp_port_shift_slow.lib $(R13_PORT_VIEWS)/ipp_port_shift_fast.lib
$(R13_TOP_VIEWS)/shiyan_ipp.lef $(R13_TOP_VIEWS)/shiyan_ipp_slow.lib $(R13_TOP_VIEWS)/shiyan_ipp_typical.lib \
		$(R13_TOP_VIEWS)/shiyan_ipp_fast.lib &: $(R13_TOP_VIEWS)/views.sums
	$(call eco_views,shiyan_ipp,func,slow typical fast,$(R13_TOP_LAYOUT),$(@D),$(@D)/views.sdc,$(R13_PORT_VIEWS)/ipp_port)
$(R13_TOP_VIEWS)/shiyan_ipp_shift_slow.lib $(R13_TOP_VIEWS)/shiyan_ipp_shift_fast.lib &: $(R13_TOP_VIEWS)/views_shift.sums
	$(call eco_views,shiyan_ipp,shift,slow fast,$(R13_TOP_LAYOUT),$(@D),$(@D)/views_shift.sdc,$(R13_PORT_VIEWS)/ipp_port_shift)

r13-handoff-top: $(R13_TOP_VIEWS)/shiyan_ipp.lef $(R13_TOP_VIEWS)/shiyan_ipp_slow.lib $(R13_TOP_VIEWS)/shiyan_ipp_shift_slow.lib \
		$(R13_TOP_LAYOUT)/final.gds $(R13_TOP_LAYOUT)/scan_chains.txt
	$(call r13_handoff,shiyan_ipp,$(R13_TOP_LAYOUT),$(R13_TOP_VIEWS),floorplan pdn scan_swap place cts route recover finish,$(R13_TOP_STEM))
