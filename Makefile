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
include $(wildcard tools/*.mk)
-include model/model.mk
-include tests/cases/model_cases/cases.mk
-include tests/cases/bench_cases/cases.mk

# sign-off
lock:
	signoff lock

validate:
	for config in $(filter-out %.common.toml,$(wildcard signoff/*.toml)); do signoff validate $$config; done

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: bench-port bench-top
bench-port:
	signoff run signoff/ipp_port.toml --only $(BENCH_CHECKS) --out build/signoff/ipp_port.bench -j 4
bench-top:
	signoff run signoff/shiyan_ipp.toml --only $(BENCH_CHECKS) --out build/signoff/shiyan_ipp.bench -j 4

# Every level is built to GDS, then signed off whole, the partition first because the top's levels check reads
# its run. The own checks of the final layouts all run even after a failure, so that one run lists every miss.
SIGNOFF_BUILD := platform synth place-port route-port handoff-port place-top route-top handoff-top
SIGNOFF_LEVELS := ipp_port shiyan_ipp
SIGNOFF_CHECKS := clock-stop-fails flat-timing flat-timing-fails clock-slew clock-slew-fails slvt-share slvt-share-fails m7-tracks \
	m7-tracks-fails scan-shift scan-shift-fails four-state four-state-fails check-floorplan check-floorplan-fails \
	check-abstract check-abstract-fails counter-wrap counter-wrap-fails
signoff_failed := build/signoff/failed
signoff_verdicts := build/signoff/own_checks.txt
# --record renews runs/signoff.csv after a change that moves the main figures, --release applies the release bars
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory steps STEPS="$(SIGNOFF_BUILD)"
	@mkdir -p build/signoff && rm -f $(signoff_failed)
	@for level in $(SIGNOFF_LEVELS); do \
		echo "== signoff $$level"; \
		signoff run signoff/$$level.toml -j 4 $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$$level.log || echo $$level >> $(signoff_failed); \
	done
	@rm -f $(signoff_verdicts)
	@for check in $(SIGNOFF_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check VERIFY_STAGE=final; then verdict=PASS; \
		else verdict=FAIL; echo $$check >> $(signoff_failed); fi; \
		echo "$$verdict $$check" >> $(signoff_verdicts); \
	done
	@for level in $(SIGNOFF_LEVELS); do echo "$$level: $$(tail -1 build/signoff/$$level.log)"; done
	@cat $(signoff_verdicts)
	@if [ -s $(signoff_failed) ]; then echo "FAIL make signoff:" $$(cat $(signoff_failed)); exit 1; fi
	@echo "make signoff: no sign-off run failed and every own check passed"

# the partition is judged on its placed DEF where the layout rules give one, else on its netlist
PORT_EARLY ?= $(or $(PORT_PLACED_DEF),$(PORT_NETLIST))
TOP_EARLY ?= $(TOP_NETLIST)
early: early-port early-top
early-port: $(PORT_EARLY)
	signoff run signoff/ipp_port.toml --early $(PORT_EARLY) --out build/signoff/ipp_port.early -j 4
early-top: $(TOP_EARLY)
	signoff run signoff/shiyan_ipp.toml --early $(TOP_EARLY) --out build/signoff/shiyan_ipp.early -j 4

# continuous integration
# The benches of both levels run beside the flow, each run on at most 4 threads.
CI_CHECKS ?= lock validate check-platform check-platform-fails
CI_FLOW ?= synth equiv-fails $(CI_LAYOUT) equiv-placed early $(CI_LAYOUT_CHECKS)
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory steps STEPS="$(CI_CHECKS)"
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target bench-port bench-top ci-flow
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

# committed pictures of the routed levels and of the partition's clock nets, drawn from their final DEF
.PHONY: pictures
pictures: build/layout/shiyan_ipp/final.def build/layout/ipp_port/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/layout/shiyan_ipp/final.def \
		EXTRA_LEF=build/layout/ipp_port/ipp_port.lef PNG_FILE=doc/layout.png PNG_WIDTH=640 \
		openroad -no_splash -exit scripts/layout_picture.tcl > build/layout/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/layout/ipp_port/final.def \
		PNG_FILE=doc/ipp_port.png PNG_WIDTH=400 \
		openroad -no_splash -exit scripts/layout_picture.tcl >> build/layout/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/layout/ipp_port/final.def \
		PNG_FILE=doc/ipp_port_clock.png PNG_WIDTH=400 CLOCK_NETS_ONLY=1 \
		openroad -no_splash -exit scripts/layout_picture.tcl >> build/layout/pictures.log 2>&1
