# the clock slew stops of the clock tree and route stages, each run by laypnr once on the partition's saved
# database against a copy of the constraints whose clock-path limit is lowered to 50 ps, where it must stop

PORT_LAYOUT ?= build/layout/ipp_port
CLOCK_STOP := build/route/clock_stop
.PHONY: clock-stop-fails

clock-stop-fails: $(PORT_LAYOUT)/5_cts.odb $(PORT_LAYOUT)/6_2_route.odb
	@mkdir -p $(CLOCK_STOP)
	for mode in func shift; do \
		sed -E 's/^set_max_transition [0-9.]+ -clock_path/set_max_transition 50 -clock_path/' constraints/ipp_port.$$mode.sdc \
			> $(CLOCK_STOP)/ipp_port.$$mode.sdc; \
		grep -q '^set_max_transition 50 -clock_path' $(CLOCK_STOP)/ipp_port.$$mode.sdc; \
	done
	for stage in 5_cts 6_2_route; do \
		log=$(CLOCK_STOP)/$$stage.log; \
		if DESIGN=ipp_port LAYOUT_DIR=$(PORT_LAYOUT) SDC_FILE=$(CLOCK_STOP)/ipp_port.func.sdc STAGE=$$stage \
			LAYOUT_THREADS=$(ROUTE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
			$(ROUTE_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit flow/common/clock_stop.tcl > $$log 2>&1; then \
			echo "the $$stage clock slew stop passed a 50 ps limit"; exit 1; fi; \
		grep -E "^(Error: .*)?$$stage: [0-9]+ clock pins over the clock-path limit" $$log | cut -c1-200 \
			|| { tail -20 $$log; exit 1; }; \
	done
	@echo "PASS: the clock tree and route stages' clock slew stops refused a 50 ps clock-path limit"
