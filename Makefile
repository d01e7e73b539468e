SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
PLATFORM_DIR := build/platform/asap7
export PLATFORM_DIR

.PHONY: all platform check-platform check-platform-fails lock validate bench bench-port bench-top early early-port early-top \
	ci ci-flow steps clean
all: synth

# memory release
platform: build/platform/asap7.done
build/platform/asap7.sums: flow/release/make_platform.sh
build/platform/asap7.done: build/platform/asap7.sums
	flow/release/make_platform.sh $(PLATFORM_DIR)
	touch $@

check-platform: platform
	flow/release/check_platform.sh $(PLATFORM_DIR)

# each damaged copy must be refused
damaged := build/platform/damaged
check-platform-fails: platform
	rm -rf $(damaged) && cp -a $(PLATFORM_DIR) $(damaged)
	rm $(damaged)/lef/fakeram7_128x64.lef
	! flow/release/check_platform.sh $(damaged)
	rm -rf $(damaged) && cp -a $(PLATFORM_DIR) $(damaged)
	sed -i '1s/^/\/\* edited \*\/\n/' $(damaged)/lib/NLDM/fakeram7_256x32.lib
	! flow/release/check_platform.sh $(damaged)
	rm -rf $(damaged) && cp -a $(PLATFORM_DIR) $(damaged)
	cp $$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef $(damaged)/lef/
	! flow/release/check_platform.sh $(damaged)
	rm -rf $(damaged) && cp -a $(PLATFORM_DIR) $(damaged)
	touch $(damaged)/lef/extra.lef
	! flow/release/check_platform.sh $(damaged)
	rm -rf $(damaged)
	@echo "PASS: every damaged copy was refused"

# source lists from the design descriptions
rtl_list = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + \
	["+define+" + k + "=" + str(v) for k, v in (d.get("defines") or {}).items()] + d["files"]))'
build/rtl/ipp_port.files: designs/ipp_port.json
	mkdir -p $(@D)
	$(rtl_list) $< > $@
build/rtl/shiyan_ipp.files: design.json
	mkdir -p $(@D)
	$(rtl_list) $< > $@

# tool steps
-include eco/eco.mk
include r15/r15.mk
include $(wildcard tools/*.mk)
include scripts/recovery.mk
include scripts/partition_means.mk
-include model/model.mk
-include tests/cases/model_cases/cases.mk
# the ECO's case rules call the model cases' copy function as they are read
-include eco/cases.mk
-include tests/cases/bench_cases/cases.mk
include r15/cases.mk

# sign-off
lock:
	signoff lock

validate:
	for config in $(filter-out %.common.toml %.budgets.toml %.modes.toml %.power.toml,$(wildcard signoff/*.toml)); do \
		signoff validate $$config; done

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: bench-port bench-top
bench-port:
	signoff run signoff/ipp_port.toml --only $(BENCH_CHECKS) --out build/signoff/ipp_port.bench -j 4
bench-top:
	signoff run signoff/shiyan_ipp.toml --only $(BENCH_CHECKS) --out build/signoff/shiyan_ipp.bench -j 4

# release 1.5's copy, as both grades build it, in the standard grade's configurations
.PHONY: bench-r15 bench-port-r15 bench-top-r15
bench-r15: bench-port-r15 bench-top-r15
bench-port-r15: $(R15_DIR)/copy.done
	signoff run signoff/ipp_port_r15.toml --only $(BENCH_CHECKS) --out build/signoff/ipp_port_r15.bench -j 4
bench-top-r15: $(R15_DIR)/copy.done
	signoff run signoff/shiyan_ipp_r15.toml --only $(BENCH_CHECKS) --out build/signoff/shiyan_ipp_r15.bench -j 4

# the ECO's configurations on the patched copy
ECO_BENCH_CHECKS ?= lock,design,bench
.PHONY: bench-eco bench-port-eco bench-top-eco
bench-eco: bench-port-eco bench-top-eco
bench-port-eco: $(ECO_DIR)/copy.done
	signoff run signoff/ipp_port_eco.toml --only $(ECO_BENCH_CHECKS) --out build/signoff/ipp_port_eco.bench -j 4
bench-top-eco: $(ECO_DIR)/copy.done
	signoff run signoff/shiyan_ipp_eco.toml --only $(ECO_BENCH_CHECKS) --out build/signoff/shiyan_ipp_eco.bench -j 4

# the own checks on the ECO's levels: the same rules, pointed at the ECO's layouts, views, netlists and copy
ECO_CHECKS := flat-timing clock-slew slvt-share m7-tracks scan-shift four-state check-floorplan check-abstract \
	counter-wrap model-check
eco_check_layout ?= $(ECO_DIR)/layout
eco_check_views ?= $(ECO_DIR)/handoff
eco_check_dir ?= $(ECO_DIR)/checks
# the ECO's levels are release 1.1's stages and the ECO's own, for the floorplan check's routing layers
eco_port_stage_scripts = $(addprefix flow/ipp_port/,floorplan.tcl pdn.tcl scan_swap.tcl place.tcl cts.tcl route.tcl finish.tcl) \
	$(wildcard flow/eco/ipp_port_*.tcl) flow/eco/common.tcl $(wildcard flow/common/*.tcl)
eco_top_stage_scripts = $(addprefix flow/shiyan_ipp/,floorplan.tcl pdn.tcl scan_swap.tcl place.tcl cts.tcl route.tcl finish.tcl) \
	$(wildcard flow/eco/shiyan_ipp_*.tcl) flow/eco/common.tcl $(wildcard flow/common/*.tcl)
eco_check_variables = CHECK_PORT_LAYOUT=$(eco_check_layout)/ipp_port CHECK_TOP_LAYOUT=$(eco_check_layout)/shiyan_ipp \
	CHECK_PORT_VIEWS=$(eco_check_views)/ipp_port CHECK_TOP_VIEWS=$(eco_check_views)/shiyan_ipp \
	CHECK_PORT_LEF=$(eco_check_layout)/ipp_port/ipp_port.lef \
	FLOORPLAN_PORT_DEF=$(eco_check_layout)/ipp_port/final.def FLOORPLAN_TOP_DEF=$(eco_check_layout)/shiyan_ipp/final.def \
	FLOORPLAN_PORT_LEF=$(eco_check_layout)/ipp_port/ipp_port.lef UTILIZATION_SKIP='clkbuf_* clkload* hold*' \
	FLOORPLAN_PORT_STAGES="$(eco_port_stage_scripts)" FLOORPLAN_TOP_STAGES="$(eco_top_stage_scripts)" \
	PORT_SYNTH_NETLIST=$(ECO_DIR)/synth/ipp_port/ipp_port.v TOP_SYNTH_NETLIST=$(ECO_DIR)/synth/shiyan_ipp/shiyan_ipp.v \
	COUNTER_WRAP_DESIGN=$(ECO_DIR)/src/design.json COUNTER_WRAP_FILES=$(ECO_DIR)/rtl/shiyan_ipp.files \
	COUNTER_WRAP_BENCH=$(ECO_DIR)/src/tb CHECKS=$(eco_check_dir)/route VERIFY_DIR=$(eco_check_dir)/verify
.PHONY: $(addsuffix -eco,$(ECO_CHECKS))
$(addsuffix -eco,$(ECO_CHECKS)): %-eco:
	$(MAKE) --no-print-directory $* $(eco_check_variables)

# Release 1.3.1, which `make signoff-1.3.1` signs off, and `make signoff` with it: the frozen levels, whose
# databases the own checks' failing cases edit, and release 1.3.1's levels are built, then its two configurations
# are signed off, the partition first, and every own check runs on release 1.3.1's levels, with its failing case.
# Every check runs even after a failure, so that one run lists every miss.
R13_SIGNOFF_BUILD := platform synth place-port route-port handoff-port place-top route-top handoff-top eco-synth \
	r13-port r13-handoff-port r13-top r13-handoff-top
R13_SIGNOFF_LEVELS := ipp_port_r13 shiyan_ipp_r13
R13_CHECKS := flat-timing clock-slew slvt-share m7-tracks scan-shift four-state check-floorplan check-abstract counter-wrap \
	model-check hold-classes partition-means partition-means-fails
R13_FAILING_CASES := clock-stop-fails flat-timing-fails clock-slew-fails slvt-share-fails m7-tracks-fails scan-shift-fails \
	four-state-fails check-floorplan-fails check-floorplan-final-fails check-abstract-fails counter-wrap-fails \
	model-check-fails hold-classes-fails
R13_SIGNOFF_CHECKS := $(addsuffix -r13,$(R13_CHECKS)) $(R13_FAILING_CASES)
r13_check_dir ?= $(R13_DIR)/checks
r13_check_variables = CHECK_PORT_LAYOUT=$(R13_PORT_LAYOUT) CHECK_TOP_LAYOUT=$(R13_TOP_LAYOUT) \
	CHECK_PORT_VIEWS=$(R13_PORT_VIEWS) CHECK_TOP_VIEWS=$(R13_TOP_VIEWS) CHECK_PORT_LEF=$(R13_PORT_LAYOUT)/ipp_port.lef \
	FLOORPLAN_PORT_DEF=$(R13_PORT_LAYOUT)/4_place.def FLOORPLAN_TOP_DEF=$(R13_TOP_LAYOUT)/4_place.def \
	FLOORPLAN_PORT_LEF=$(R13_PORT_LAYOUT)/ipp_port.lef FLOORPLAN_FLOW_DIR=flow/r13 \
	FLOORPLAN_PORT_STAGES="$(r13_port_stage_scripts)" FLOORPLAN_TOP_STAGES="$(r13_top_stage_scripts)" \
	PORT_SYNTH_NETLIST=$(R13_PORT_NETLIST) TOP_SYNTH_NETLIST=$(R13_TOP_NETLIST) \
	COUNTER_WRAP_DESIGN=$(R13_COPY)/src/design.json COUNTER_WRAP_FILES=$(R13_COPY)/rtl/shiyan_ipp.files \
	COUNTER_WRAP_BENCH=$(R13_COPY)/src/tb CHECKS=$(r13_check_dir)/route VERIFY_DIR=$(r13_check_dir)/verify \
	HOLD_PORT_MAX=$(R13_PORT_HOLD_MAX) HOLD_TOP_MAX=$(R13_TOP_HOLD_MAX) CHECK_PORT_SDC=$(R13_PORT_STEM) \
	CHECK_TOP_SDC=$(R13_TOP_STEM)
.PHONY: $(addsuffix -r13,$(R13_CHECKS) check-floorplan-port)
$(addsuffix -r13,$(R13_CHECKS) check-floorplan-port): %-r13:
	$(MAKE) --no-print-directory $* $(r13_check_variables)

r13_verdicts = $(signoff_dir)/own_checks_r13.txt
signoff_target ?= signoff-1.3.1
# The top's sign-off reads the partition's run, so the partition is signed off first; the own checks read no
# sign-off run and go on beside them.
.PHONY: signoff signoff-1.3.1 signoff-r13-levels signoff-r13-checks
signoff-1.3.1:
	$(MAKE) --no-print-directory steps STEPS="$(R13_SIGNOFF_BUILD)"
	@mkdir -p $(signoff_dir)
	@rm -f $(signoff_failed) $(r13_verdicts)
	@$(MAKE) --no-print-directory -j 2 signoff-r13-levels signoff-r13-checks || echo "signoff chains" >> $(signoff_failed)
	@for level in $(R13_SIGNOFF_LEVELS); do \
		echo "$$level: $$(tail -1 $(signoff_dir)/$$level.log 2>/dev/null || echo 'no sign-off log')"; \
	done
	@cat $(r13_verdicts) 2>/dev/null || true
	@if [ -s $(signoff_failed) ]; then echo "FAIL make $(signoff_target):" $$(cat $(signoff_failed)); exit 1; fi
	@echo "make $(signoff_target): no sign-off run failed and every own check passed"
signoff-r13-levels:
	@$(call signoff_runs,$(R13_SIGNOFF_LEVELS))
signoff-r13-checks:
	@$(call own_checks,$(R13_SIGNOFF_CHECKS),$(r13_verdicts))

# Release 1.5, which `make signoff` signs off: both speed grades of release 1.5's copy, each by release 1.3.1's
# build, sign-off and own checks. The standard grade (ipp_port_r15, shiyan_ipp_r15) is laid out by release
# 1.3.1's rules at 1.0625 GHz, the fast grade (ipp_port_1g2, shiyan_ipp_1g2) by the fast grade's (tools/fast.mk)
# at 1.2 GHz. What both read is built first, then the two grades go on side by side, each with a log folder of
# its own; the own checks' failing cases test the checks on the frozen levels, so they run once, with the
# standard grade, as do the egress cases on the design before the mend.
R15_SHARED_BUILD := platform synth place-port route-port handoff-port place-top route-top handoff-top eco-synth \
	r15-synth fast-synth
.PHONY: signoff signoff-standard signoff-fast
signoff:
	$(MAKE) --no-print-directory steps STEPS="$(R15_SHARED_BUILD)"
	@$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-standard signoff-fast \
		|| { echo "FAIL make signoff: a grade failed, as its lines above say"; exit 1; }
	@echo "make signoff: no sign-off run failed and every own check passed, at both grades"
signoff-standard:
	@$(MAKE) --no-print-directory signoff-1.3.1 signoff_target=signoff-standard $(r15_variables) \
		R13_SIGNOFF_LEVELS="ipp_port_r15 shiyan_ipp_r15" signoff_dir=build/signoff/standard \
		R13_FAILING_CASES="$(R13_FAILING_CASES) $(R15_FAILING_CASES)"
signoff-fast:
	@$(MAKE) --no-print-directory signoff-1.3.1 signoff_target=signoff-fast $(fast_variables) \
		R13_SIGNOFF_LEVELS="ipp_port_1g2 shiyan_ipp_1g2" signoff_dir=build/signoff/fast R13_FAILING_CASES=

# Releases 1.1 and 1.2: every level is built to GDS, then signed off whole, the partition first because the top's
# levels check reads its run. The frozen levels and the ECO's then go on side by side, each chain at -j 4: the ECO is built on the
# frozen databases, and each chain signs off its two levels and runs its own checks. Every check runs even
# after a failure, so that one run lists every miss, and the output of each is kept in build/signoff/.
SIGNOFF_BUILD := platform synth place-port route-port handoff-port place-top route-top handoff-top
SIGNOFF_ECO_BUILD := eco-synth eco-port eco-handoff-port eco-top eco-handoff-top
SIGNOFF_LEVELS := ipp_port shiyan_ipp
SIGNOFF_ECO_LEVELS := ipp_port_eco shiyan_ipp_eco
SIGNOFF_CHECKS := clock-stop-fails flat-timing flat-timing-fails clock-slew clock-slew-fails slvt-share slvt-share-fails m7-tracks \
	m7-tracks-fails scan-shift scan-shift-fails four-state four-state-fails check-floorplan check-floorplan-fails \
	check-floorplan-final-fails check-abstract check-abstract-fails counter-wrap counter-wrap-fails model-check-fails
# The failing cases test the checks rather than a layout, so they run once, on the frozen levels.
SIGNOFF_ECO_CHECKS := $(addsuffix -eco,$(ECO_CHECKS))
signoff_dir := build/signoff
signoff_failed := $(signoff_dir)/failed
signoff_verdicts := $(signoff_dir)/own_checks.txt
signoff_eco_verdicts := $(signoff_dir)/own_checks_eco.txt
eco_build_failed := $(signoff_dir)/eco_build.failed
# --record renews runs/signoff.csv after a change that moves the main figures, --release applies the release bars
SIGNOFF_FLAGS ?=
# every recording run rewrites runs/signoff.csv, so with --record the two chains run one after the other
signoff_chains = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,2)

# $(call signoff_runs,configurations)
signoff_runs = for level in $(1); do \
		echo "== signoff $$level"; \
		signoff run signoff/$$level.toml -j 4 $(SIGNOFF_FLAGS) > $(signoff_dir)/$$level.log 2>&1 \
			|| echo $$level >> $(signoff_failed); \
		echo "$$level: $$(tail -1 $(signoff_dir)/$$level.log)"; \
	done

# The make runs of the two chains, the ECO build and the own checks, take turns under one lock, because each of
# them renews the sums files of the frozen stages (*.sums) and two at once would collide on them.
make_turn = flock $(signoff_dir)/make.lock

# $(call own_checks,checks,verdicts)
own_checks = mkdir -p $(signoff_dir)/checks; \
	for check in $(1); do \
		echo "== $$check"; log=$(signoff_dir)/checks/$$check.log; \
		if $(make_turn) $(MAKE) --no-print-directory -j 1 $$check VERIFY_STAGE=final > $$log 2>&1; then verdict=PASS; \
		else verdict=FAIL; echo $$check >> $(signoff_failed); tail -15 $$log; fi; \
		echo "$$verdict $$check" | tee -a $(2); \
	done

.PHONY: signoff-1.2 signoff-frozen signoff-eco
signoff-1.2:
	$(MAKE) --no-print-directory steps STEPS="$(SIGNOFF_BUILD)"
	@mkdir -p $(signoff_dir)
	@rm -f $(signoff_failed) $(signoff_verdicts) $(signoff_eco_verdicts) $(eco_build_failed)
	@$(MAKE) --no-print-directory -j $(signoff_chains) signoff-frozen signoff-eco || echo "signoff chains" >> $(signoff_failed)
	@for level in $(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS); do \
		echo "$$level: $$(tail -1 $(signoff_dir)/$$level.log 2>/dev/null || echo 'no sign-off log')"; \
	done
	@cat $(signoff_verdicts) $(signoff_eco_verdicts) 2>/dev/null || true
	@if [ -s $(signoff_failed) ]; then echo "FAIL make signoff-1.2:" $$(cat $(signoff_failed)); exit 1; fi
	@echo "make signoff-1.2: no sign-off run failed and every own check passed"

signoff-frozen:
	@$(call signoff_runs,$(SIGNOFF_LEVELS))
	@$(call own_checks,$(SIGNOFF_CHECKS),$(signoff_verdicts))

# Without the ECO's layouts its runs and checks are listed as failed rather than started, since their
# prerequisites would start the failed build again.
signoff-eco:
	@echo "== ECO build"
	@$(make_turn) $(MAKE) --no-print-directory -j 1 steps STEPS="$(SIGNOFF_ECO_BUILD)" > $(signoff_dir)/eco_build.log 2>&1 \
		|| { tail -30 $(signoff_dir)/eco_build.log; touch $(eco_build_failed); echo eco-build >> $(signoff_failed); }
	@grep '^== .* took' $(signoff_dir)/eco_build.log || true
	@if [ -e $(eco_build_failed) ]; then \
		for level in $(SIGNOFF_ECO_LEVELS); do \
			echo "not run: the ECO build failed" > $(signoff_dir)/$$level.log; echo $$level >> $(signoff_failed); \
		done; \
		for check in $(SIGNOFF_ECO_CHECKS); do \
			echo "FAIL $$check (not run: the ECO build failed)" | tee -a $(signoff_eco_verdicts); \
			echo $$check >> $(signoff_failed); \
		done; \
	fi
	@if [ ! -e $(eco_build_failed) ]; then $(call signoff_runs,$(SIGNOFF_ECO_LEVELS)); fi
	@if [ ! -e $(eco_build_failed) ]; then $(call own_checks,$(SIGNOFF_ECO_CHECKS),$(signoff_eco_verdicts)); fi

# the partition is judged on its placed DEF where the layout rules give one, else on its netlist
PORT_EARLY ?= $(or $(PORT_PLACED_DEF),$(PORT_NETLIST))
TOP_EARLY ?= $(TOP_NETLIST)
early: early-port early-top
early-port: $(PORT_EARLY)
	signoff run signoff/ipp_port.toml --early $(PORT_EARLY) --out build/signoff/ipp_port.early -j 4
early-top: $(TOP_EARLY)
	signoff run signoff/shiyan_ipp.toml --early $(TOP_EARLY) --out build/signoff/shiyan_ipp.early -j 4
# release 1.3's partition on its placed DEF
.PHONY: r13-early-port
r13-early-port: $(R13_PORT_LAYOUT)/4_place.def
	signoff run signoff/ipp_port_r13.toml --early $(R13_PORT_LAYOUT)/4_place.def --out build/signoff/ipp_port_r13.early -j 4

# each grade of release 1.5: the partition on its placed DEF, the top on its netlist
# $(call early_levels,partition configuration,placed DEF,top configuration,top netlist)
early_levels = signoff run signoff/$(1).toml --early $(2) --out build/signoff/$(1).early -j 4 && \
	signoff run signoff/$(3).toml --early $(4) --out build/signoff/$(3).early -j 4
.PHONY: r15-early fast-early
r15-early: $(R15_TOP_NETLIST)
	$(MAKE) --no-print-directory r15-place-port
	$(call early_levels,ipp_port_r15,$(R15_DIR)/layout/ipp_port/4_place.def,shiyan_ipp_r15,$(R15_TOP_NETLIST))
fast-early: $(FAST_TOP_NETLIST)
	$(MAKE) --no-print-directory fast-place-port
	$(call early_levels,ipp_port_1g2,$(FAST_DIR)/layout/ipp_port/4_place.def,shiyan_ipp_1g2,$(FAST_TOP_NETLIST))

# continuous integration
# The benches of release 1.5's copy at both levels run beside the flow, each run on at most 4 threads. The flow
# takes the partition of each grade of release 1.5 through placement, proves it equal to the RTL, holds it to
# the floorplan targets and runs the early sign-off of both levels; the failing cases of the equivalence and
# floorplan checks run on release 1.1's partition.
CI_CHECKS ?= lock validate check-platform check-platform-fails
CI_FLOW ?= synth equiv-fails $(CI_LAYOUT) $(CI_LAYOUT_CHECKS) r15-synth r15-place-port r15-equiv-placed r15-early \
	r15-check-check-floorplan-port fast-synth fast-place-port fast-equiv-placed fast-early \
	fast-check-check-floorplan-port
CI_BENCHES ?= bench-port-r15 bench-top-r15
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory steps STEPS="$(CI_CHECKS)"
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k --output-sync=target ci-flow $(CI_BENCHES)
ci-flow:
	$(MAKE) --no-print-directory -j 1 steps STEPS="$(CI_FLOW)"
steps:
	for step in $(STEPS); do \
		echo "== $$step"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step; \
		echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done

clean:
	rm -rf build/synth build/rtl build/equiv build/signoff/*.early build/signoff/*.bench

# committed pictures of the routed levels and of the partition's clock nets, drawn from their final DEF; the
# pictures in doc/ show the current release, 1.5 at the fast grade (make pictures), those named _1.3.1 release
# 1.3.1 (make pictures-1.3.1), and those of 1.1 come from make pictures-1.1
PICTURE_LAYOUT ?= $(FAST_DIR)/layout
PICTURE_SUFFIX ?=
.PHONY: pictures pictures-1.1 pictures-1.3.1
pictures-1.1:
	$(MAKE) --no-print-directory pictures PICTURE_LAYOUT=build/layout
pictures-1.3.1:
	$(MAKE) --no-print-directory pictures PICTURE_LAYOUT=$(R13_DIR)/layout PICTURE_SUFFIX=_1.3.1
pictures: $(PICTURE_LAYOUT)/shiyan_ipp/final.def $(PICTURE_LAYOUT)/ipp_port/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PICTURE_LAYOUT)/shiyan_ipp/final.def \
		EXTRA_LEF=$(PICTURE_LAYOUT)/ipp_port/ipp_port.lef PNG_FILE=doc/layout$(PICTURE_SUFFIX).png PNG_WIDTH=640 \
		openroad -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_LAYOUT)/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PICTURE_LAYOUT)/ipp_port/final.def \
		PNG_FILE=doc/ipp_port$(PICTURE_SUFFIX).png PNG_WIDTH=400 \
		openroad -no_splash -exit scripts/layout_picture.tcl >> $(PICTURE_LAYOUT)/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PICTURE_LAYOUT)/ipp_port/final.def \
		PNG_FILE=doc/ipp_port_clock$(PICTURE_SUFFIX).png PNG_WIDTH=400 CLOCK_NETS_ONLY=1 \
		openroad -no_splash -exit scripts/layout_picture.tcl >> $(PICTURE_LAYOUT)/pictures.log 2>&1
