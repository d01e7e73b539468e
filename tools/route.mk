# clock tree, routing, finishing and hand-off views by laypnr, and the own checks of the final layouts

ROUTE_TOOL := laypnr
ROUTE_THREADS := 4
PORT_LAYOUT ?= build/layout/ipp_port
TOP_LAYOUT ?= build/layout/shiyan_ipp
PORT_LEF ?= $(PORT_LAYOUT)/ipp_port.lef
HANDOFF := build/handoff
PORT_VIEWS := $(HANDOFF)/ipp_port
TOP_VIEWS := $(HANDOFF)/shiyan_ipp
route_common := flow/common/setup.tcl flow/common/report.tcl flow/common/route_setup.tcl flow/common/scan.tcl \
	flow/common/settings.tcl build/platform/asap7.done

.PHONY: hold-classes route route-port route-top cts-port cts-top routed-port routed-top gds-port gds-top handoff handoff-port \
	handoff-top route-checks route-checks-fail flat-timing clock-slew slvt-share m7-tracks flat-timing-fails \
	clock-slew-fails slvt-share-fails m7-tracks-fails check-abstract check-abstract-fails model-check \
	model-check-fails hold-classes-fails
route: route-port route-top
cts-port: $(PORT_LAYOUT)/5_cts.odb
routed-port: $(PORT_LAYOUT)/6_2_route.odb
route-port: $(PORT_LAYOUT)/final.gds
cts-top: $(TOP_LAYOUT)/5_cts.odb
routed-top: $(TOP_LAYOUT)/6_2_route.odb
route-top: $(TOP_LAYOUT)/final.gds
gds-port: route-port
gds-top: route-top

# $(call route_stage,level,stage,environment)
define route_stage
	DESIGN=$(1) LAYOUT_DIR=$(@D) SDC_FILE=constraints/$(1).func.sdc $(3) \
	LAYOUT_THREADS=$(ROUTE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit flow/$(1)/$(2).tcl > $(@D)/$(2).log 2>&1 \
		|| { tail -40 $(@D)/$(2).log; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(@D)/$(2).log
endef

# partition
port_route_inputs = $(route_common) flow/ipp_port/settings.tcl constraints/ipp_port.func.sdc
$(PORT_LAYOUT)/5_cts.sums: flow/ipp_port/cts.tcl $(port_route_inputs) $(PORT_LAYOUT)/4_place.odb
$(PORT_LAYOUT)/6_route.sums: flow/ipp_port/route.tcl $(port_route_inputs) $(PORT_LAYOUT)/5_cts.odb
$(PORT_LAYOUT)/final.sums: flow/ipp_port/finish.tcl flow/common/route_gds.py $(port_route_inputs) $(PORT_LAYOUT)/6_2_route.odb

$(PORT_LAYOUT)/5_cts.odb $(PORT_LAYOUT)/5_cts.def $(PORT_LAYOUT)/5_cts.v &: $(PORT_LAYOUT)/5_cts.sums
	$(call route_stage,ipp_port,cts)
$(PORT_LAYOUT)/6_1_groute.odb $(PORT_LAYOUT)/6_2_route.odb $(PORT_LAYOUT)/6_2_route.def &: $(PORT_LAYOUT)/6_route.sums
	$(call route_stage,ipp_port,route)
$(PORT_LAYOUT)/final.odb $(PORT_LAYOUT)/final.def $(PORT_LAYOUT)/final.v $(PORT_LAYOUT)/final.spef \
		$(PORT_LAYOUT)/final.gds &: $(PORT_LAYOUT)/final.sums
	$(call route_stage,ipp_port,finish)

# hand-off views of the routed partition, which the top's clock tree balances against
views_sdc = grep -v '^set_driving_cell' $< > $@
$(PORT_VIEWS)/views.sdc: constraints/ipp_port.func.sdc
	@mkdir -p $(@D)
	$(views_sdc)
$(PORT_VIEWS)/views.sums: flow/common/route_views.tcl flow/common/view_mend.py flow/common/abstract_lef.py $(route_common) $(PORT_LAYOUT)/final.odb \
	$(PORT_LAYOUT)/final.spef $(PORT_VIEWS)/views.sdc
$(PORT_VIEWS)/ipp_port.lef $(PORT_VIEWS)/ipp_port_slow.lib $(PORT_VIEWS)/ipp_port_typical.lib \
		$(PORT_VIEWS)/ipp_port_fast.lib &: $(PORT_VIEWS)/views.sums
	for corner in slow typical fast; do \
		DESIGN=ipp_port LAYOUT_DIR=$(@D) SOURCE_DB=$(PORT_LAYOUT)/final.odb SPEF_FILE=$(PORT_LAYOUT)/final.spef \
		SDC_FILE=$(@D)/views.sdc VIEW_MODE=func VIEW_CORNER=$$corner VIEW_DIR=$(@D) LAYOUT_THREADS=$(ROUTE_THREADS) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit flow/common/route_views.tcl \
			> $(@D)/views_$$corner.log 2>&1 || { tail -40 $(@D)/views_$$corner.log; exit 1; }; \
	done

# shift views at SS and FF, beside the functional ones
$(PORT_VIEWS)/views_shift.sdc: constraints/ipp_port.shift.sdc
	@mkdir -p $(@D)
	$(views_sdc)
$(PORT_VIEWS)/views_shift.sums: flow/common/route_views.tcl flow/common/view_mend.py $(route_common) $(PORT_LAYOUT)/final.odb $(PORT_LAYOUT)/final.spef \
	$(PORT_VIEWS)/views_shift.sdc
$(PORT_VIEWS)/ipp_port_shift_slow.lib $(PORT_VIEWS)/ipp_port_shift_fast.lib &: $(PORT_VIEWS)/views_shift.sums
	for corner in slow fast; do \
		DESIGN=ipp_port LAYOUT_DIR=$(@D) SOURCE_DB=$(PORT_LAYOUT)/final.odb SPEF_FILE=$(PORT_LAYOUT)/final.spef \
		SDC_FILE=$(@D)/views_shift.sdc VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(@D) LAYOUT_THREADS=$(ROUTE_THREADS) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit flow/common/route_views.tcl \
			> $(@D)/views_shift_$$corner.log 2>&1 || { tail -40 $(@D)/views_shift_$$corner.log; exit 1; }; \
	done

# top, with the partition's routed views and layout
top_route_env = EXTRA_LEF=$(PORT_LEF) EXTRA_LIBERTY=$(PORT_VIEWS)/ipp_port_slow.lib \
	EXTRA_LIBERTY_FAST=$(PORT_VIEWS)/ipp_port_fast.lib EXTRA_GDS=$(PORT_LAYOUT)/final.gds
top_route_inputs = $(route_common) flow/shiyan_ipp/settings.tcl constraints/shiyan_ipp.func.sdc \
	$(PORT_VIEWS)/ipp_port_slow.lib $(PORT_VIEWS)/ipp_port_fast.lib
$(TOP_LAYOUT)/5_cts.sums: flow/shiyan_ipp/cts.tcl $(top_route_inputs) $(TOP_LAYOUT)/4_place.odb
$(TOP_LAYOUT)/6_route.sums: flow/shiyan_ipp/route.tcl $(top_route_inputs) $(TOP_LAYOUT)/5_cts.odb
$(TOP_LAYOUT)/final.sums: flow/shiyan_ipp/finish.tcl flow/common/route_gds.py $(top_route_inputs) $(TOP_LAYOUT)/6_2_route.odb \
	$(PORT_LAYOUT)/final.gds

$(TOP_LAYOUT)/5_cts.odb $(TOP_LAYOUT)/5_cts.def $(TOP_LAYOUT)/5_cts.v &: $(TOP_LAYOUT)/5_cts.sums
	$(call route_stage,shiyan_ipp,cts,$(top_route_env))
$(TOP_LAYOUT)/6_1_groute.odb $(TOP_LAYOUT)/6_2_route.odb $(TOP_LAYOUT)/6_2_route.def &: $(TOP_LAYOUT)/6_route.sums
	$(call route_stage,shiyan_ipp,route,$(top_route_env))
$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef \
		$(TOP_LAYOUT)/final.gds &: $(TOP_LAYOUT)/final.sums
	$(call route_stage,shiyan_ipp,finish,$(top_route_env))

$(TOP_VIEWS)/views.sdc: constraints/shiyan_ipp.func.sdc
	@mkdir -p $(@D)
	$(views_sdc)
$(TOP_VIEWS)/views.sums: flow/common/route_views.tcl flow/common/view_mend.py flow/common/abstract_lef.py $(route_common) $(TOP_LAYOUT)/final.odb \
	$(TOP_LAYOUT)/final.spef $(TOP_VIEWS)/views.sdc $(PORT_VIEWS)/ipp_port_typical.lib
$(TOP_VIEWS)/shiyan_ipp.lef $(TOP_VIEWS)/shiyan_ipp_slow.lib $(TOP_VIEWS)/shiyan_ipp_typical.lib \
		$(TOP_VIEWS)/shiyan_ipp_fast.lib &: $(TOP_VIEWS)/views.sums
	for corner in slow typical fast; do \
		DESIGN=shiyan_ipp LAYOUT_DIR=$(@D) SOURCE_DB=$(TOP_LAYOUT)/final.odb SPEF_FILE=$(TOP_LAYOUT)/final.spef \
		SDC_FILE=$(@D)/views.sdc VIEW_MODE=func VIEW_CORNER=$$corner VIEW_DIR=$(@D) \
		EXTRA_LIBERTY=$(PORT_VIEWS)/ipp_port_$$corner.lib LAYOUT_THREADS=$(ROUTE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit flow/common/route_views.tcl \
			> $(@D)/views_$$corner.log 2>&1 || { tail -40 $(@D)/views_$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/views_shift.sdc: constraints/shiyan_ipp.shift.sdc
	@mkdir -p $(@D)
	$(views_sdc)
$(TOP_VIEWS)/views_shift.sums: flow/common/route_views.tcl flow/common/view_mend.py $(route_common) $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.spef \
	$(TOP_VIEWS)/views_shift.sdc $(PORT_VIEWS)/ipp_port_shift_slow.lib $(PORT_VIEWS)/ipp_port_shift_fast.lib
$(TOP_VIEWS)/shiyan_ipp_shift_slow.lib $(TOP_VIEWS)/shiyan_ipp_shift_fast.lib &: $(TOP_VIEWS)/views_shift.sums
	for corner in slow fast; do \
		DESIGN=shiyan_ipp LAYOUT_DIR=$(@D) SOURCE_DB=$(TOP_LAYOUT)/final.odb SPEF_FILE=$(TOP_LAYOUT)/final.spef \
		SDC_FILE=$(@D)/views_shift.sdc VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_DIR=$(@D) \
		EXTRA_LIBERTY=$(PORT_VIEWS)/ipp_port_shift_$$corner.lib LAYOUT_THREADS=$(ROUTE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit flow/common/route_views.tcl \
			> $(@D)/views_shift_$$corner.log 2>&1 || { tail -40 $(@D)/views_shift_$$corner.log; exit 1; }; \
	done

# The rest of the hand-off is copied as it stands: GDS, netlist, parasitics, constraints and the scan chain
# list of each level, and a manifest of every file with its sum, the commit and the runs that made it.
handoff: handoff-port handoff-top
handoff_files = $(1).gds $(1).lef $(1).v $(1).spef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_shift_slow.lib \
	$(1)_shift_fast.lib $(1).func.sdc $(1).shift.sdc $(1).scan_chains.txt

# $(call handoff_level,level,layout,views)
define handoff_level
	cp $(2)/final.gds $(3)/$(1).gds
	cp $(2)/final.v $(3)/$(1).v
	cp $(2)/final.spef $(3)/$(1).spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(3)/
	cp $(2)/scan_chains.txt $(3)/$(1).scan_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --dir $(3) --layout $(2) $(call handoff_files,$(1))
endef

handoff-port: $(PORT_VIEWS)/ipp_port.lef $(PORT_VIEWS)/ipp_port_slow.lib $(PORT_VIEWS)/ipp_port_shift_slow.lib \
		$(PORT_LAYOUT)/final.gds $(PORT_LAYOUT)/final.v $(PORT_LAYOUT)/final.spef $(PORT_LAYOUT)/scan_chains.txt
	$(call handoff_level,ipp_port,$(PORT_LAYOUT),$(PORT_VIEWS))
handoff-top: $(TOP_VIEWS)/shiyan_ipp.lef $(TOP_VIEWS)/shiyan_ipp_slow.lib $(TOP_VIEWS)/shiyan_ipp_shift_slow.lib \
		$(TOP_LAYOUT)/final.gds $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef $(TOP_LAYOUT)/scan_chains.txt
	$(call handoff_level,shiyan_ipp,$(TOP_LAYOUT),$(TOP_VIEWS))

# The project's own checks of the final layouts, every corner and mode in a session of its own; each check is
# also run once on a deliberately wrong input and must fail there. The checks read the frozen levels unless the
# CHECK_ variables point them at others, as the ECO's targets do.
CHECKS := build/route/checks
CHECK_PORT_LAYOUT ?= $(PORT_LAYOUT)
CHECK_TOP_LAYOUT ?= $(TOP_LAYOUT)
CHECK_PORT_VIEWS ?= $(PORT_VIEWS)
CHECK_TOP_VIEWS ?= $(TOP_VIEWS)
CHECK_PORT_LEF ?= $(PORT_LEF)
# the constraints of each level, without the mode and extension
CHECK_PORT_SDC ?= constraints/ipp_port
CHECK_TOP_SDC ?= constraints/shiyan_ipp
CHECK_CORNERS := slow typical fast
CHECK_MODES := func shift
check_env = PLATFORM_DIR=$(PLATFORM_DIR)
route-checks: flat-timing clock-slew slvt-share m7-tracks
route-checks-fail: flat-timing-fails clock-slew-fails slvt-share-fails m7-tracks-fails
final_views = $(CHECK_PORT_LAYOUT)/final.v $(CHECK_PORT_LAYOUT)/final.spef $(CHECK_TOP_LAYOUT)/final.v \
	$(CHECK_TOP_LAYOUT)/final.spef

# parasitics of the first 200 nets alone
cut_spef = awk '/^\*D_NET/ { nets++ } nets > 200 { exit } { print }'

# $(call flat_timing,mode,corner,sdc,log[,partition parasitics])
flat_timing = CORNER=$(2) MODE=$(1) SDC_FILE=$(3) PORT_NETLIST=$(CHECK_PORT_LAYOUT)/final.v \
	PORT_SPEF=$(or $(5),$(CHECK_PORT_LAYOUT)/final.spef) \
	TOP_NETLIST=$(CHECK_TOP_LAYOUT)/final.v TOP_SPEF=$(CHECK_TOP_LAYOUT)/final.spef $(check_env) \
	sta -no_splash -exit scripts/flat_timing.tcl > $(4) 2>&1
flat-timing: $(final_views)
	@mkdir -p $(CHECKS)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		log=$(CHECKS)/flat_$${mode}_$$corner.log; \
		$(call flat_timing,$$mode,$$corner,$(CHECK_TOP_SDC).$$mode.sdc,$$log) || failed=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL flat-timing $$mode $$corner: no verdict, see $$log"; failed=1; }; \
	done; done; exit $$failed
flat-timing-fails: $(final_views)
	@mkdir -p $(CHECKS)
	sed -E 's/-period [0-9.]+ \[get_ports core_clk\]/-period 400 [get_ports core_clk]/' constraints/shiyan_ipp.func.sdc \
		> $(CHECKS)/short_period.sdc
	if $(call flat_timing,func,slow,$(CHECKS)/short_period.sdc,$(CHECKS)/flat_fails.log); then \
		echo "flat timing passed a 400 ps core_clk"; exit 1; fi
	grep '^FAIL flat-timing' $(CHECKS)/flat_fails.log
	$(cut_spef) $(CHECK_PORT_LAYOUT)/final.spef > $(CHECKS)/port_cut.spef
	if $(call flat_timing,func,slow,constraints/shiyan_ipp.func.sdc,$(CHECKS)/flat_cut.log,$(CHECKS)/port_cut.spef); then \
		echo "flat timing passed partitions without parasitics"; exit 1; fi
	grep '^FAIL flat-timing .* without parasitics' $(CHECKS)/flat_cut.log | cut -c1-200

# $(call clock_slew,level,mode,corner,sdc,log,partition views[,parasitics])
level_layout = $(if $(filter ipp_port,$(1)),$(CHECK_PORT_LAYOUT),$(CHECK_TOP_LAYOUT))
clock_slew = CORNER=$(3) MODE=$(2) DESIGN=$(1) SDC_FILE=$(4) NETLIST=$(call level_layout,$(1))/final.v \
	SPEF_FILE=$(or $(7),$(call level_layout,$(1))/final.spef) $(if $(6),EXTRA_LIBERTY=$(6)) $(check_env) \
	sta -no_splash -exit scripts/clock_slew.tcl > $(5) 2>&1
clock-slew: $(final_views) $(CHECK_PORT_VIEWS)/ipp_port_slow.lib
	@mkdir -p $(CHECKS)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		log=$(CHECKS)/slew_ipp_port_$${mode}_$$corner.log; \
		$(call clock_slew,ipp_port,$$mode,$$corner,$(CHECK_PORT_SDC).$$mode.sdc,$$log) || failed=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL clock-slew ipp_port $$mode $$corner: no verdict"; failed=1; }; \
		log=$(CHECKS)/slew_shiyan_ipp_$${mode}_$$corner.log; \
		$(call clock_slew,shiyan_ipp,$$mode,$$corner,$(CHECK_TOP_SDC).$$mode.sdc,$$log,$(CHECK_PORT_VIEWS)/ipp_port_$$corner.lib) \
			|| failed=1; \
		grep -E '^(PASS|FAIL)' $$log || { echo "FAIL clock-slew shiyan_ipp $$mode $$corner: no verdict"; failed=1; }; \
	done; done; exit $$failed
clock-slew-fails: $(final_views)
	@mkdir -p $(CHECKS)
	printf 'set_max_transition 20 -clock_path [get_clocks core_clk]\n' | cat constraints/ipp_port.func.sdc - \
		> $(CHECKS)/tight_clock_slew.sdc
	if $(call clock_slew,ipp_port,func,slow,$(CHECKS)/tight_clock_slew.sdc,$(CHECKS)/slew_fails.log); then \
		echo "the clock slew check passed a 20 ps limit"; exit 1; fi
	grep '^FAIL clock-slew' $(CHECKS)/slew_fails.log | cut -c1-200
	printf 'create_clock -name spare_clk -period 1000\nset_max_transition 75 -clock_path [get_clocks spare_clk]\n' | \
		cat constraints/ipp_port.func.sdc - > $(CHECKS)/spare_clock.sdc
	if $(call clock_slew,ipp_port,func,slow,$(CHECKS)/spare_clock.sdc,$(CHECKS)/slew_spare.log); then \
		echo "the clock slew check passed a limited clock that reaches no pin"; exit 1; fi
	grep '^FAIL clock-slew .* spare_clk' $(CHECKS)/slew_spare.log
	$(cut_spef) $(CHECK_PORT_LAYOUT)/final.spef > $(CHECKS)/port_cut.spef
	if $(call clock_slew,ipp_port,func,slow,constraints/ipp_port.func.sdc,$(CHECKS)/slew_cut.log,,$(CHECKS)/port_cut.spef); then \
		echo "the clock slew check passed without parasitics"; exit 1; fi
	grep '^FAIL clock-slew .* without parasitics' $(CHECKS)/slew_cut.log | cut -c1-200

# $(call slvt_share,design,netlists,log)
slvt_share = CORNER=slow MODE=func DESIGN=$(1) NETLISTS="$(2)" $(check_env) sta -no_splash -exit scripts/slvt_share.tcl > $(3) 2>&1
slvt-share: $(final_views)
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call slvt_share,ipp_port,$(CHECK_PORT_LAYOUT)/final.v,$(CHECKS)/slvt_ipp_port.log) || failed=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS)/slvt_ipp_port.log || failed=1; \
	$(call slvt_share,shiyan_ipp,$(CHECK_PORT_LAYOUT)/final.v $(CHECK_TOP_LAYOUT)/final.v,$(CHECKS)/slvt_shiyan_ipp.log) || failed=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS)/slvt_shiyan_ipp.log || failed=1; \
	exit $$failed
slvt-share-fails: $(CHECK_PORT_LAYOUT)/final.v $(CHECK_TOP_LAYOUT)/final.v
	@mkdir -p $(CHECKS)
	sed -E 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $< > $(CHECKS)/all_slvt.v
	if $(call slvt_share,ipp_port,$(CHECKS)/all_slvt.v,$(CHECKS)/slvt_fails.log); then \
		echo "the SLVT check passed a netlist of SLVT cells alone"; exit 1; fi
	grep '^FAIL slvt-share' $(CHECKS)/slvt_fails.log
	if $(call slvt_share,shiyan_ipp,$(CHECK_TOP_LAYOUT)/final.v,$(CHECKS)/slvt_no_partition.log); then \
		echo "the SLVT check passed the top without its partitions"; exit 1; fi
	grep '^FAIL slvt-share' $(CHECKS)/slvt_no_partition.log | cut -c1-200

# reserved M7 tracks on the routed top, and once with the reserved tracks moved onto used ones
m7_tracks = $(check_env) EXTRA_LEF=$(CHECK_PORT_LEF) DEF_FILE=$(CHECK_TOP_LAYOUT)/final.def \
	openroad -no_splash -exit scripts/m7_tracks.tcl
m7-tracks: $(CHECK_TOP_LAYOUT)/final.def
	@mkdir -p $(CHECKS)
	$(m7_tracks) > $(CHECKS)/m7_tracks.log 2>&1 || { grep -E '^FAIL|Error' $(CHECKS)/m7_tracks.log | cut -c1-400; exit 1; }
	grep '^PASS m7-tracks' $(CHECKS)/m7_tracks.log
m7-tracks-fails: $(CHECK_TOP_LAYOUT)/final.def
	@mkdir -p $(CHECKS)
	if RESERVED_SHIFT=0.064 $(m7_tracks) > $(CHECKS)/m7_fails.log 2>&1; then \
		echo "the M7 check passed wires on the reserved tracks"; exit 1; fi
	grep '^FAIL m7-tracks' $(CHECKS)/m7_fails.log | cut -c1-200

# abstracts as the chip's router reads them, against the routed DEF of each level, and once each on a bloated
# abstract, a pin moved to the opposite edge, a pin on another layer, a missing supply pin and a polygon
check_abstract = $(PYTHON) scripts/check_abstract.py --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	--reserved flow/shiyan_ipp/settings.tcl
check-abstract: $(CHECK_PORT_VIEWS)/ipp_port.lef $(CHECK_TOP_VIEWS)/shiyan_ipp.lef $(CHECK_PORT_LAYOUT)/final.def \
		$(CHECK_TOP_LAYOUT)/final.def
	$(check_abstract) --level ipp_port --lef $(CHECK_PORT_VIEWS)/ipp_port.lef --def $(CHECK_PORT_LAYOUT)/final.def
	$(check_abstract) --level shiyan_ipp --lef $(CHECK_TOP_VIEWS)/shiyan_ipp.lef --def $(CHECK_TOP_LAYOUT)/final.def
# $(call abstract_fails,lef,item): the check must fail on that item
abstract_fails = if $(check_abstract) --level shiyan_ipp --lef $(1) --def $(CHECK_TOP_LAYOUT)/final.def > $(1).log; then \
		echo "the abstract check passed $(1)"; exit 1; fi; \
	grep '^FAIL check-abstract shiyan_ipp $(2):' $(1).log | cut -c1-200
abstract_cases := tests/cases/abstract
check-abstract-fails: $(CHECK_TOP_VIEWS)/shiyan_ipp.lef $(CHECK_TOP_LAYOUT)/final.odb $(CHECK_TOP_LAYOUT)/final.def
	@mkdir -p $(CHECKS)
	SOURCE_DB=$(CHECK_TOP_LAYOUT)/final.odb LEF_FILE=$(CHECKS)/bloated.lef $(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash \
		-exit $(abstract_cases)/bloated.tcl > $(CHECKS)/bloated.log 2>&1
	$(call abstract_fails,$(CHECKS)/bloated.lef,reserved-tracks)
	$(PYTHON) $(abstract_cases)/edit_pin.py $< $(CHECKS)/moved_pin.lef move xbr0_ready
	$(call abstract_fails,$(CHECKS)/moved_pin.lef,pin-sides)
	$(PYTHON) $(abstract_cases)/edit_pin.py $< $(CHECKS)/pin_layer.lef layer 'lnk0_data[0]' M3
	$(call abstract_fails,$(CHECKS)/pin_layer.lef,pin-layers)
	$(PYTHON) $(abstract_cases)/edit_pin.py $< $(CHECKS)/no_ground.lef drop VSS
	$(call abstract_fails,$(CHECKS)/no_ground.lef,supply-pins)
	$(PYTHON) $(abstract_cases)/edit_pin.py $< $(CHECKS)/polygon.lef polygon VSS
	$(call abstract_fails,$(CHECKS)/polygon.lef,unread)
	@echo "PASS: the abstract check refused a bloated abstract, a moved pin, a pin on another layer, a missing supply pin and an M7 polygon that it cannot read"

# each level's timing views of both modes against its routed netlist and parasitics, one corner a timing
# session, the partition first; MODEL_SOURCE names the layout where the hand-off manifest does not. Every view
# is checked even after one has failed, so that one run gives every verdict.
model_check = $(check_env) $(PYTHON) scripts/model_check.py --out $(CHECKS)/model_check \
	$(if $(MODEL_SOURCE),--source "$(MODEL_SOURCE)")
model-check: $(CHECK_PORT_VIEWS)/ipp_port_slow.lib $(CHECK_PORT_VIEWS)/ipp_port_shift_slow.lib \
		$(CHECK_TOP_VIEWS)/shiyan_ipp_slow.lib $(CHECK_TOP_VIEWS)/shiyan_ipp_shift_slow.lib $(final_views)
	status=0; \
	$(model_check) --level ipp_port --mode func --views $(CHECK_PORT_VIEWS) --netlist $(CHECK_PORT_LAYOUT)/final.v \
		--spef $(CHECK_PORT_LAYOUT)/final.spef || status=1; \
	$(model_check) --level ipp_port --mode shift --views $(CHECK_PORT_VIEWS) --netlist $(CHECK_PORT_LAYOUT)/final.v \
		--spef $(CHECK_PORT_LAYOUT)/final.spef || status=1; \
	$(model_check) --level shiyan_ipp --mode func --views $(CHECK_TOP_VIEWS) --netlist $(CHECK_TOP_LAYOUT)/final.v \
		--spef $(CHECK_TOP_LAYOUT)/final.spef --extra-liberty $(CHECK_PORT_VIEWS)/ipp_port_CORNER.lib \
		|| status=1; \
	$(model_check) --level shiyan_ipp --mode shift --views $(CHECK_TOP_VIEWS) --netlist $(CHECK_TOP_LAYOUT)/final.v \
		--spef $(CHECK_TOP_LAYOUT)/final.spef --extra-liberty $(CHECK_PORT_VIEWS)/ipp_port_shift_CORNER.lib \
		|| status=1; \
	exit $$status

# The model check on the partition's slow functional view with one arc changed at a time. Made optimistic by
# 20 ps (a smaller setup, a later earliest clock-to-output, a longer insertion), left out or cut short, the arc
# must fail the check and be named; made pessimistic by 20 ps, it must pass and be listed. One timing session
# serves all.
model_cases := $(CHECKS)/model_check_cases
model_case_check = $(check_env) $(PYTHON) scripts/model_check.py --out $(model_cases)/session --level ipp_port \
	--mode func --corner slow --netlist $(CHECK_PORT_LAYOUT)/final.v --spef $(CHECK_PORT_LAYOUT)/final.spef
# $(call model_case,case,pin,arc,change)
model_case = mkdir -p $(model_cases)/$(1) && cp $(CHECK_PORT_VIEWS)/views.sdc $(model_cases)/$(1)/ && \
	$(if $(2),$(PYTHON) tests/cases/model_check/edit_arc.py $(CHECK_PORT_VIEWS)/ipp_port_slow.lib \
		$(model_cases)/$(1)/ipp_port_slow.lib $(2) $(3) $(4),true)
# $(call model_case_run,case,options)
model_case_run = $(model_case_check) --views $(model_cases)/$(1) --source "case $(1)" $(2) \
	> $(model_cases)/$(1).log 2>&1
# $(call model_case_fails,case,options,expected line)
model_case_fails = if $(call model_case_run,$(1),$(2)); then echo "the model check passed case $(1)"; exit 1; fi; \
	grep '^FAIL model-check' $(model_cases)/$(1).log && grep -F -- '$(3)' $(model_cases)/$(1).log
# $(call model_case_passes,case,expected line)
model_case_passes = $(call model_case_run,$(1),--reuse) || { tail -5 $(model_cases)/$(1).log; exit 1; }; \
	grep '^PASS model-check' $(model_cases)/$(1).log && grep -F -- '$(2)' $(model_cases)/$(1).log
model-check-fails: $(CHECK_PORT_VIEWS)/ipp_port_slow.lib $(CHECK_PORT_VIEWS)/views.sdc $(CHECK_PORT_LAYOUT)/final.v \
		$(CHECK_PORT_LAYOUT)/final.spef
	rm -rf $(model_cases)
	$(call model_case,smaller_setup,lnk_valid,setup,-20)
	$(call model_case_fails,smaller_setup,,optimistic lnk_valid setup)
	$(call model_case,later_early_output,crd_valid,clock-to-output-min,20)
	$(call model_case_fails,later_early_output,--reuse,optimistic crd_valid clock to output min)
	$(call model_case,longer_insertion,core_clk,insertion-max,20)
	$(call model_case_fails,longer_insertion,--reuse,optimistic core_clk insertion max)
	$(call model_case,no_hold,lnk_valid,hold,drop)
	$(call model_case_fails,no_hold,--reuse,only in the netlist: lnk_valid hold)
	$(call model_case,short_table,lnk_valid,setup,cut)
	$(call model_case_fails,short_table,--reuse,unread in ipp_port_slow.lib: lnk_valid: setup_rising rise_constraint)
	$(call model_case,no_view)
	$(call model_case_fails,no_view,--reuse,no $(model_cases)/no_view/ipp_port_slow.lib)
	$(call model_case,larger_setup,lnk_valid,setup,20)
	$(call model_case_passes,larger_setup,pessimistic lnk_valid setup)
	$(call model_case,earlier_early_output,crd_valid,clock-to-output-min,-20)
	$(call model_case_passes,earlier_early_output,pessimistic crd_valid clock to output min)
	@echo "PASS: the model check failed a smaller setup, a later earliest clock-to-output, a longer insertion," \
		"a missing arc, a table shorter than its template and a missing view, and passed and listed a larger" \
		"setup and an earlier earliest clock-to-output"

# hold cells of each routed level by the class of path that they delay, read by laypnr from the final database;
# with HOLD_PORT_MAX or HOLD_TOP_MAX set, a level with more hold cells fails
HOLD_PORT_MAX ?=
HOLD_TOP_MAX ?=
hold-classes: $(CHECK_PORT_LAYOUT)/final.odb $(CHECK_TOP_LAYOUT)/final.odb
	@mkdir -p $(CHECKS)
	for level in ipp_port shiyan_ipp; do \
		layout=$(CHECK_TOP_LAYOUT); most="$(HOLD_TOP_MAX)"; \
		if [ $$level = ipp_port ]; then layout=$(CHECK_PORT_LAYOUT); most="$(HOLD_PORT_MAX)"; fi; \
		ODB_FILE=$$layout/final.odb HOLD_CELLS_MAX=$$most $(ROUTE_TOOL) -no_splash -exit scripts/hold_classes.tcl \
			> $(CHECKS)/hold_classes_$$level.log 2>&1 || { tail -20 $(CHECKS)/hold_classes_$$level.log; exit 1; }; \
		grep '^hold cells:' $(CHECKS)/hold_classes_$$level.log | sed "s/^/$$level /"; \
	done

# the count must fail on release 1.1's routed partition against a target of half its hold cells
hold-classes-fails: $(PORT_LAYOUT)/final.odb
	@mkdir -p $(CHECKS)
	if ODB_FILE=$(PORT_LAYOUT)/final.odb HOLD_CELLS_MAX=1815 $(ROUTE_TOOL) -no_splash -exit scripts/hold_classes.tcl \
		> $(CHECKS)/hold_classes_fails.log 2>&1; then echo "the hold cell count passed over its target"; exit 1; fi
	grep -E '^Error: .*hold cells: [0-9]+, over the target of 1815' $(CHECKS)/hold_classes_fails.log
	@echo "PASS: the hold cell count refused release 1.1's partition against a target of 1815" 
