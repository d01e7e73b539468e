# the ECO of release 1.2 on the routed levels of release 1.1 by laypnr: one stage a script under flow/eco/,
# a database after each, then the final files and the hand-off views as the frozen flow makes them

ECO_ROUTER := laypnr
ECO_THREADS := 4
ECO_DIR ?= build/eco
ECO_PORT_START := build/layout/ipp_port
ECO_PORT_LAYOUT := $(ECO_DIR)/layout/ipp_port
ECO_PORT_VIEWS := $(ECO_DIR)/handoff/ipp_port
ECO_PORT_REFERENCE := $(ECO_DIR)/synth/ipp_port/ipp_port.v
eco_common := flow/eco/common.tcl flow/common/setup.tcl flow/common/report.tcl flow/common/route_setup.tcl \
	flow/common/scan.tcl flow/common/settings.tcl build/platform/asap7.done

.PHONY: eco-port eco-port-patch eco-port-place eco-port-repair eco-port-route eco-handoff-port
eco-port-patch: $(ECO_PORT_LAYOUT)/eco_1_patch.odb
eco-port-place: $(ECO_PORT_LAYOUT)/eco_2_place.odb
eco-port-repair: $(ECO_PORT_LAYOUT)/eco_3_repair.odb
eco-port-route: $(ECO_PORT_LAYOUT)/eco_4_route.odb
eco-port: $(ECO_PORT_LAYOUT)/final.gds $(ECO_PORT_LAYOUT)/ipp_port.lef

# $(call eco_stage,level,stage,start layout,reference netlist)
define eco_stage
	DESIGN=$(1) LAYOUT_DIR=$(@D) ECO_START=$(3) REFERENCE_NETLIST=$(4) SDC_FILE=constraints/$(1).func.sdc \
	LAYOUT_THREADS=$(ECO_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(ECO_ROUTER) -threads $(ECO_THREADS) -no_splash -exit flow/eco/$(1)_$(2).tcl > $(@D)/$(2).log 2>&1 \
		|| { tail -40 $(@D)/$(2).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(@D)/$(2).log
endef

eco_port_inputs := $(eco_common) flow/ipp_port/settings.tcl constraints/ipp_port.func.sdc constraints/ipp_port.shift.sdc
eco_port_stage = $(call eco_stage,ipp_port,$(1),$(ECO_PORT_START),$(ECO_PORT_REFERENCE))

$(ECO_PORT_LAYOUT)/eco_1_patch.sums: flow/eco/ipp_port_patch.tcl $(eco_port_inputs) $(ECO_PORT_START)/final.odb \
	$(ECO_PORT_START)/final.spef $(ECO_PORT_REFERENCE)
$(ECO_PORT_LAYOUT)/eco_2_place.sums: flow/eco/ipp_port_place.tcl $(eco_port_inputs) $(ECO_PORT_LAYOUT)/eco_1_patch.odb \
	$(ECO_PORT_START)/scan_chains.txt
$(ECO_PORT_LAYOUT)/eco_3_repair.sums: flow/eco/ipp_port_repair.tcl $(eco_port_inputs) $(ECO_PORT_LAYOUT)/eco_2_place.odb
$(ECO_PORT_LAYOUT)/eco_4_route.sums: flow/eco/ipp_port_route.tcl $(eco_port_inputs) $(ECO_PORT_LAYOUT)/eco_3_repair.odb
$(ECO_PORT_LAYOUT)/final.sums: flow/eco/ipp_port_finish.tcl flow/common/route_gds.py $(eco_port_inputs) \
	$(ECO_PORT_LAYOUT)/eco_4_route.odb

$(ECO_PORT_LAYOUT)/eco_1_patch.odb $(ECO_PORT_LAYOUT)/eco_1_patch.def $(ECO_PORT_LAYOUT)/eco_1_patch.v \
		$(ECO_PORT_LAYOUT)/start.txt &: $(ECO_PORT_LAYOUT)/eco_1_patch.sums
	$(call eco_port_stage,patch)
$(ECO_PORT_LAYOUT)/eco_2_place.odb $(ECO_PORT_LAYOUT)/eco_2_place.def $(ECO_PORT_LAYOUT)/eco_2_place.v \
		$(ECO_PORT_LAYOUT)/scan_chains.txt &: $(ECO_PORT_LAYOUT)/eco_2_place.sums
	$(call eco_port_stage,place)
$(ECO_PORT_LAYOUT)/eco_3_repair.odb $(ECO_PORT_LAYOUT)/eco_3_repair.def $(ECO_PORT_LAYOUT)/eco_3_repair.v &: \
		$(ECO_PORT_LAYOUT)/eco_3_repair.sums
	$(call eco_port_stage,repair)
$(ECO_PORT_LAYOUT)/eco_4_route.odb $(ECO_PORT_LAYOUT)/eco_4_route.def $(ECO_PORT_LAYOUT)/eco_4_route.v &: \
		$(ECO_PORT_LAYOUT)/eco_4_route.sums
	$(call eco_port_stage,route)
$(ECO_PORT_LAYOUT)/final.odb $(ECO_PORT_LAYOUT)/final.def $(ECO_PORT_LAYOUT)/final.v $(ECO_PORT_LAYOUT)/final.spef \
		$(ECO_PORT_LAYOUT)/final.gds &: $(ECO_PORT_LAYOUT)/final.sums
	$(call eco_port_stage,finish)

# the partition keeps its pins and outline, so the top is placed against the frozen abstract
$(ECO_PORT_LAYOUT)/ipp_port.lef: $(ECO_PORT_START)/ipp_port.lef
	@mkdir -p $(@D)
	cp $< $@

# hand-off views, one corner a session, from constraints without driving cells
# $(call eco_views,level,mode,corners,layout,views folder,constraints,extra liberty stem)
define eco_views
	for corner in $(3); do \
		DESIGN=$(1) LAYOUT_DIR=$(5) SOURCE_DB=$(4)/final.odb SPEF_FILE=$(4)/final.spef SDC_FILE=$(6) VIEW_MODE=$(2) \
		VIEW_CORNER=$$corner VIEW_DIR=$(5) $(if $(7),EXTRA_LIBERTY=$(7)_$$corner.lib) LAYOUT_THREADS=$(ECO_THREADS) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(ECO_ROUTER) -threads $(ECO_THREADS) -no_splash -exit flow/common/route_views.tcl \
			> $(5)/views_$(if $(filter shift,$(2)),shift_)$$corner.log 2>&1 \
			|| { tail -40 $(5)/views_$(if $(filter shift,$(2)),shift_)$$corner.log; exit 1; }; \
	done
endef

$(ECO_PORT_VIEWS)/views.sdc: constraints/ipp_port.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(ECO_PORT_VIEWS)/views_shift.sdc: constraints/ipp_port.shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
eco_view_inputs := flow/common/route_views.tcl flow/common/view_mend.py flow/common/setup.tcl build/platform/asap7.done
$(ECO_PORT_VIEWS)/views.sums: $(eco_view_inputs) flow/common/abstract_lef.py $(ECO_PORT_LAYOUT)/final.odb \
	$(ECO_PORT_LAYOUT)/final.spef $(ECO_PORT_VIEWS)/views.sdc
$(ECO_PORT_VIEWS)/views_shift.sums: $(eco_view_inputs) $(ECO_PORT_LAYOUT)/final.odb $(ECO_PORT_LAYOUT)/final.spef \
	$(ECO_PORT_VIEWS)/views_shift.sdc

$(ECO_PORT_VIEWS)/ipp_port.lef $(ECO_PORT_VIEWS)/ipp_port_slow.lib $(ECO_PORT_VIEWS)/ipp_port_typical.lib \
		$(ECO_PORT_VIEWS)/ipp_port_fast.lib &: $(ECO_PORT_VIEWS)/views.sums
	$(call eco_views,ipp_port,func,slow typical fast,$(ECO_PORT_LAYOUT),$(@D),$(@D)/views.sdc)
$(ECO_PORT_VIEWS)/ipp_port_shift_slow.lib $(ECO_PORT_VIEWS)/ipp_port_shift_fast.lib &: $(ECO_PORT_VIEWS)/views_shift.sums
	$(call eco_views,ipp_port,shift,slow fast,$(ECO_PORT_LAYOUT),$(@D),$(@D)/views_shift.sdc)

# the rest of the hand-off is copied, with a manifest of the ECO's runs
eco_port_runs := patch place repair route finish
eco-handoff-port: $(ECO_PORT_VIEWS)/ipp_port.lef $(ECO_PORT_VIEWS)/ipp_port_slow.lib \
		$(ECO_PORT_VIEWS)/ipp_port_shift_slow.lib $(ECO_PORT_LAYOUT)/final.gds $(ECO_PORT_LAYOUT)/ipp_port.lef \
		$(ECO_PORT_LAYOUT)/scan_chains.txt
	cp $(ECO_PORT_LAYOUT)/final.gds $(ECO_PORT_VIEWS)/ipp_port.gds
	cp $(ECO_PORT_LAYOUT)/final.v $(ECO_PORT_VIEWS)/ipp_port.v
	cp $(ECO_PORT_LAYOUT)/final.spef $(ECO_PORT_VIEWS)/ipp_port.spef
	cp constraints/ipp_port.func.sdc constraints/ipp_port.shift.sdc $(ECO_PORT_VIEWS)/
	cp $(ECO_PORT_LAYOUT)/scan_chains.txt $(ECO_PORT_VIEWS)/ipp_port.scan_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --level ipp_port --dir $(ECO_PORT_VIEWS) --layout $(ECO_PORT_LAYOUT) \
		--runs "$(eco_port_runs)" $(call handoff_files,ipp_port)

# The top's ECO, on the routed top of release 1.1 with the ECO'd partition in all four instances. Its patch is
# made from the frozen and the new synthesized netlist before the stages run.

ECO_TOP_START := build/layout/shiyan_ipp
ECO_TOP_LAYOUT := $(ECO_DIR)/layout/shiyan_ipp
ECO_TOP_VIEWS := $(ECO_DIR)/handoff/shiyan_ipp
ECO_TOP_REFERENCE := $(ECO_DIR)/synth/shiyan_ipp/shiyan_ipp.v
ECO_TOP_SYNTH := build/synth/shiyan_ipp/shiyan_ipp.v
ECO_TOP_PATCH := $(ECO_TOP_LAYOUT)/eco_patch.tcl

.PHONY: eco-top eco-top-cones eco-top-patch eco-top-place eco-top-repair eco-top-route eco-handoff-top
eco-top-cones: $(ECO_TOP_PATCH)
eco-top-patch: $(ECO_TOP_LAYOUT)/eco_1_patch.odb
eco-top-place: $(ECO_TOP_LAYOUT)/eco_2_place.odb
eco-top-repair: $(ECO_TOP_LAYOUT)/eco_3_repair.odb
eco-top-route: $(ECO_TOP_LAYOUT)/eco_4_route.odb
eco-top: $(ECO_TOP_LAYOUT)/final.gds

# changed end points and the cones to copy, from the frozen and the new synthesized netlist
eco_cone_lefs = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/fake*.lef) $(ECO_PORT_LAYOUT)/ipp_port.lef
eco_cone_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)
$(ECO_TOP_LAYOUT)/cones.sums: scripts/eco_cones.py $(ECO_TOP_SYNTH) $(ECO_TOP_REFERENCE) $(ECO_PORT_LAYOUT)/ipp_port.lef \
	build/platform/asap7.done
$(ECO_TOP_PATCH) $(ECO_TOP_LAYOUT)/eco_points.txt &: $(ECO_TOP_LAYOUT)/cones.sums
	$(PYTHON) scripts/eco_cones.py --old $(ECO_TOP_SYNTH) --new $(ECO_TOP_REFERENCE) --top shiyan_ipp \
		$(addprefix --lef ,$(eco_cone_lefs)) $(addprefix --liberty ,$(eco_cone_libs)) \
		--points $(ECO_TOP_LAYOUT)/eco_points.txt --patch $(ECO_TOP_PATCH)

eco_top_env = EXTRA_LEF=$(ECO_PORT_LAYOUT)/ipp_port.lef EXTRA_LIBERTY=$(ECO_PORT_VIEWS)/ipp_port_slow.lib \
	EXTRA_LIBERTY_FAST=$(ECO_PORT_VIEWS)/ipp_port_fast.lib EXTRA_GDS=$(ECO_PORT_LAYOUT)/final.gds ECO_PATCH=$(ECO_TOP_PATCH)
eco_top_inputs := $(eco_common) flow/eco/shiyan_ipp_cones.tcl flow/shiyan_ipp/settings.tcl constraints/shiyan_ipp.func.sdc \
	constraints/shiyan_ipp.shift.sdc $(ECO_PORT_LAYOUT)/ipp_port.lef $(ECO_PORT_VIEWS)/ipp_port_slow.lib \
	$(ECO_PORT_VIEWS)/ipp_port_fast.lib $(ECO_TOP_PATCH)
eco_top_stage = $(eco_top_env) $(call eco_stage,shiyan_ipp,$(1),$(ECO_TOP_START),$(ECO_TOP_REFERENCE))

$(ECO_TOP_LAYOUT)/eco_1_patch.sums: flow/eco/shiyan_ipp_patch.tcl $(eco_top_inputs) $(ECO_TOP_START)/final.odb \
	$(ECO_TOP_START)/final.spef
$(ECO_TOP_LAYOUT)/eco_2_place.sums: flow/eco/shiyan_ipp_place.tcl $(eco_top_inputs) $(ECO_TOP_LAYOUT)/eco_1_patch.odb \
	$(ECO_TOP_LAYOUT)/start.txt $(ECO_TOP_START)/scan_chains.txt
$(ECO_TOP_LAYOUT)/eco_3_repair.sums: flow/eco/shiyan_ipp_repair.tcl $(eco_top_inputs) $(ECO_TOP_LAYOUT)/eco_2_place.odb
$(ECO_TOP_LAYOUT)/eco_4_route.sums: flow/eco/shiyan_ipp_route.tcl $(eco_top_inputs) $(ECO_TOP_LAYOUT)/eco_3_repair.odb
$(ECO_TOP_LAYOUT)/final.sums: flow/eco/shiyan_ipp_finish.tcl flow/common/route_gds.py $(eco_top_inputs) \
	$(ECO_TOP_LAYOUT)/eco_4_route.odb $(ECO_PORT_LAYOUT)/final.gds

$(ECO_TOP_LAYOUT)/eco_1_patch.odb $(ECO_TOP_LAYOUT)/eco_1_patch.def $(ECO_TOP_LAYOUT)/eco_1_patch.v \
		$(ECO_TOP_LAYOUT)/start.txt &: $(ECO_TOP_LAYOUT)/eco_1_patch.sums
	$(call eco_top_stage,patch)
$(ECO_TOP_LAYOUT)/eco_2_place.odb $(ECO_TOP_LAYOUT)/eco_2_place.def $(ECO_TOP_LAYOUT)/eco_2_place.v \
		$(ECO_TOP_LAYOUT)/scan_chains.txt &: $(ECO_TOP_LAYOUT)/eco_2_place.sums
	$(call eco_top_stage,place)
$(ECO_TOP_LAYOUT)/eco_3_repair.odb $(ECO_TOP_LAYOUT)/eco_3_repair.def $(ECO_TOP_LAYOUT)/eco_3_repair.v &: \
		$(ECO_TOP_LAYOUT)/eco_3_repair.sums
	$(call eco_top_stage,repair)
$(ECO_TOP_LAYOUT)/eco_4_route.odb $(ECO_TOP_LAYOUT)/eco_4_route.def $(ECO_TOP_LAYOUT)/eco_4_route.v &: \
		$(ECO_TOP_LAYOUT)/eco_4_route.sums
	$(call eco_top_stage,route)
$(ECO_TOP_LAYOUT)/final.odb $(ECO_TOP_LAYOUT)/final.def $(ECO_TOP_LAYOUT)/final.v $(ECO_TOP_LAYOUT)/final.spef \
		$(ECO_TOP_LAYOUT)/final.gds &: $(ECO_TOP_LAYOUT)/final.sums
	$(call eco_top_stage,finish)

# hand-off views of the top against the ECO'd partition's views
$(ECO_TOP_VIEWS)/views.sdc: constraints/shiyan_ipp.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(ECO_TOP_VIEWS)/views_shift.sdc: constraints/shiyan_ipp.shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(ECO_TOP_VIEWS)/views.sums: $(eco_view_inputs) flow/common/abstract_lef.py $(ECO_TOP_LAYOUT)/final.odb \
	$(ECO_TOP_LAYOUT)/final.spef $(ECO_TOP_VIEWS)/views.sdc $(ECO_PORT_VIEWS)/ipp_port_slow.lib \
	$(ECO_PORT_VIEWS)/ipp_port_typical.lib $(ECO_PORT_VIEWS)/ipp_port_fast.lib
$(ECO_TOP_VIEWS)/views_shift.sums: $(eco_view_inputs) $(ECO_TOP_LAYOUT)/final.odb $(ECO_TOP_LAYOUT)/final.spef \
	$(ECO_TOP_VIEWS)/views_shift.sdc $(ECO_PORT_VIEWS)/ipp_port_shift_slow.lib $(ECO_PORT_VIEWS)/ipp_port_shift_fast.lib

$(ECO_TOP_VIEWS)/shiyan_ipp.lef $(ECO_TOP_VIEWS)/shiyan_ipp_slow.lib $(ECO_TOP_VIEWS)/shiyan_ipp_typical.lib \
		$(ECO_TOP_VIEWS)/shiyan_ipp_fast.lib &: $(ECO_TOP_VIEWS)/views.sums
	$(call eco_views,shiyan_ipp,func,slow typical fast,$(ECO_TOP_LAYOUT),$(@D),$(@D)/views.sdc,$(ECO_PORT_VIEWS)/ipp_port)
$(ECO_TOP_VIEWS)/shiyan_ipp_shift_slow.lib $(ECO_TOP_VIEWS)/shiyan_ipp_shift_fast.lib &: $(ECO_TOP_VIEWS)/views_shift.sums
	$(call eco_views,shiyan_ipp,shift,slow fast,$(ECO_TOP_LAYOUT),$(@D),$(@D)/views_shift.sdc,$(ECO_PORT_VIEWS)/ipp_port_shift)

eco_top_runs := patch place repair route finish
eco-handoff-top: $(ECO_TOP_VIEWS)/shiyan_ipp.lef $(ECO_TOP_VIEWS)/shiyan_ipp_slow.lib \
		$(ECO_TOP_VIEWS)/shiyan_ipp_shift_slow.lib $(ECO_TOP_LAYOUT)/final.gds $(ECO_TOP_LAYOUT)/scan_chains.txt
	cp $(ECO_TOP_LAYOUT)/final.gds $(ECO_TOP_VIEWS)/shiyan_ipp.gds
	cp $(ECO_TOP_LAYOUT)/final.v $(ECO_TOP_VIEWS)/shiyan_ipp.v
	cp $(ECO_TOP_LAYOUT)/final.spef $(ECO_TOP_VIEWS)/shiyan_ipp.spef
	cp constraints/shiyan_ipp.func.sdc constraints/shiyan_ipp.shift.sdc $(ECO_TOP_VIEWS)/
	cp $(ECO_TOP_LAYOUT)/scan_chains.txt $(ECO_TOP_VIEWS)/shiyan_ipp.scan_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --level shiyan_ipp --dir $(ECO_TOP_VIEWS) --layout $(ECO_TOP_LAYOUT) \
		--runs "$(eco_top_runs)" $(call handoff_files,shiyan_ipp)
