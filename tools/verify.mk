# scan shift through every chain and the four-state reset simulation, by poppy, each with its failing case

VERIFY_DIR := build/verify
VERIFY_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(VERIFY_DIR)/cache
CHECK_PORT_LAYOUT ?= build/layout/ipp_port
CHECK_TOP_LAYOUT ?= build/layout/shiyan_ipp
PORT_SYNTH_NETLIST ?= build/synth/ipp_port/ipp_port.v
TOP_SYNTH_NETLIST ?= build/synth/shiyan_ipp/shiyan_ipp.v
kit_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# the layout stage whose netlists the scan and four-state checks read: final, or 4_place before routing
VERIFY_STAGE ?= final

# a missing netlist or record fails here rather than start the layout that makes it
need = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: verify scan-shift scan-shift-port scan-shift-top scan-shift-fails \
	four-state four-state-synth four-state-final four-state-fails

verify: scan-shift scan-shift-fails four-state four-state-fails

# The kit models only the RVT cells. The LVT and SLVT cells have the same functions, so run-time copies of
# the models are renamed to them.
kit_models := $(wildcard $(kit_cells)/asap7sc7p5t_*.v)
$(VERIFY_DIR)/cells.f: $(kit_models) $(wildcard models/*.sv)
	mkdir -p $(VERIFY_DIR)/cells
	for file in $(kit_models); do \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(VERIFY_DIR)/cells/$$(basename $$file .v)_$$flavour.v; \
		done; \
	done
	for file in $(kit_models) $(kit_cells)/empty.v $(VERIFY_DIR)/cells/*.v models/*.sv; do echo "-v $$file"; done > $@

# scan shift
scan_dir := $(VERIFY_DIR)/scan_shift
scan_cases := tests/cases/scan_shift

# $(call scan_list,folder,chain options): every chain traced from the netlist against the stitching's list,
# flop by flop, which also gives the lengths and polarities for the shift
scan_list = $(PYTHON) scripts/scan_shift/chains.py --cells $(kit_cells) --out $(1) $(2) | tee $(1)/chains.log

# $(call scan_sim,folder,netlists)
define scan_sim
	$(VERIFY_SIM) -f $(VERIFY_DIR)/cells.f $(2) +incdir+$(1) scripts/scan_shift/scan_shift_tb.sv \
		--top scan_shift_tb > $(1)/sim.log 2>&1 || true
	grep -v '^chain' $(1)/sim.log | tail -20
endef

# $(call scan_shift,folder,netlists,chain options)
define scan_shift
	rm -rf $(1) && mkdir -p $(1)
	$(call scan_list,$(1),$(3))
	$(call scan_sim,$(1),$(2))
endef

scan-shift: scan-shift-port scan-shift-top

scan-shift-port: $(VERIFY_DIR)/cells.f
	$(call need,$(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v $(CHECK_PORT_LAYOUT)/scan_chains.txt)
	$(call scan_shift,$(scan_dir)/ipp_port,$(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v, \
		--netlist $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v --list $(CHECK_PORT_LAYOUT)/scan_chains.txt \
		--clock core_clk --tie "rst_n=1'b1")
	grep -q '^SCAN SHIFT PASS' $(scan_dir)/ipp_port/sim.log

scan-shift-top: $(VERIFY_DIR)/cells.f
	$(call need,$(CHECK_TOP_LAYOUT)/$(VERIFY_STAGE).v $(CHECK_TOP_LAYOUT)/scan_chains.txt \
		$(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v $(CHECK_PORT_LAYOUT)/scan_chains.txt)
	$(call scan_shift,$(scan_dir)/shiyan_ipp,$(CHECK_TOP_LAYOUT)/$(VERIFY_STAGE).v $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v, \
		--netlist $(CHECK_TOP_LAYOUT)/$(VERIFY_STAGE).v --list $(CHECK_TOP_LAYOUT)/scan_chains.txt \
		--partition-netlist $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v \
		--partition-list $(CHECK_PORT_LAYOUT)/scan_chains.txt \
		--clock core_clk --clock cfg_clk --tie "core_rst_n=1'b1" --tie "cfg_rst_n=1'b1")
	grep -q '^SCAN SHIFT PASS' $(scan_dir)/shiyan_ipp/sim.log

# Copies of the partition that the list must refuse, each on one chain: flops 200 and 400 of chain 5 trading
# places, which keeps the shift correct, and flop 99 of chain 3 cut out, which the shift must also fail on.
broken := $(scan_dir)/broken
port_list_options = --list $(CHECK_PORT_LAYOUT)/scan_chains.txt --clock core_clk --tie "rst_n=1'b1"
scan-shift-fails: $(VERIFY_DIR)/cells.f
	$(call need,$(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v $(CHECK_PORT_LAYOUT)/scan_chains.txt)
	rm -rf $(broken) && mkdir -p $(broken)/order $(broken)/swapped $(broken)/cut
	$(call scan_list,$(broken)/order,--netlist $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v $(port_list_options)) > /dev/null

	$(PYTHON) $(scan_cases)/swap_flops.py --netlist $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v \
		--chains $(broken)/order/chains.txt --chain 5 --first 200 --second 400 --out $(broken)/swapped/ipp_port.v
	! $(call scan_list,$(broken)/swapped,--netlist $(broken)/swapped/ipp_port.v $(port_list_options))
	grep -q '^chain 5 position 200: ' $(broken)/swapped/chains.log
	grep -q '^chain 5 position 400: ' $(broken)/swapped/chains.log
	grep -q '^SCAN LIST FAIL: 1 of 8 chains' $(broken)/swapped/chains.log

	$(PYTHON) $(scan_cases)/break_link.py --netlist $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v \
		--chains $(broken)/order/chains.txt --chain 3 --position 100 --out $(broken)/cut/ipp_port.v
	! $(call scan_list,$(broken)/cut,--netlist $(broken)/cut/ipp_port.v $(port_list_options))
	grep -q '^chain 3 position 99: ' $(broken)/cut/chains.log
	grep -q '^SCAN LIST FAIL: 1 of 8 chains' $(broken)/cut/chains.log
	$(call scan_sim,$(broken)/cut,$(broken)/cut/ipp_port.v)
	grep -q '^chain 3: [0-9]* flops, [0-9]* bits checked, [1-9][0-9]* wrong' $(broken)/cut/sim.log
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(broken)/cut/sim.log
	@echo "PASS: the chain list refused two flops traded in chain 5 and a flop cut out of chain 3, and the shift the cut"

# four-state reset
four_state_dir := $(VERIFY_DIR)/four_state

# $(call four_state,log,netlists,bench,top,plusargs)
define four_state
	mkdir -p $(four_state_dir)
	$(VERIFY_SIM) -f $(VERIFY_DIR)/cells.f $(2) scripts/four_state/$(strip $(3)) --top $(4) $(5) > $(1) 2>&1 || true
	tail -20 $(1)
endef
four_state_passed = grep -q '^FOUR STATE PASS' $(1)

four-state: four-state-synth four-state-final

four-state-synth: $(VERIFY_DIR)/cells.f $(PORT_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)
	$(call four_state,$(four_state_dir)/ipp_port.synth.log,$(PORT_SYNTH_NETLIST),ipp_port_tb.sv,four_state_port_tb)
	$(call four_state,$(four_state_dir)/shiyan_ipp.synth.0.log,$(TOP_SYNTH_NETLIST) $(PORT_SYNTH_NETLIST), \
		shiyan_ipp_tb.sv,four_state_top_tb,+cfg_phase=0)
	$(call four_state,$(four_state_dir)/shiyan_ipp.synth.1.log,$(TOP_SYNTH_NETLIST) $(PORT_SYNTH_NETLIST), \
		shiyan_ipp_tb.sv,four_state_top_tb,+cfg_phase=1)
	$(call four_state_passed,$(four_state_dir)/ipp_port.synth.log)
	$(call four_state_passed,$(four_state_dir)/shiyan_ipp.synth.0.log)
	$(call four_state_passed,$(four_state_dir)/shiyan_ipp.synth.1.log)

four_state_port_final := $(CHECK_PORT_LAYOUT)/$(VERIFY_STAGE).v
four_state_top_final := $(CHECK_TOP_LAYOUT)/$(VERIFY_STAGE).v $(four_state_port_final)
four-state-final: $(VERIFY_DIR)/cells.f
	$(call need,$(four_state_top_final))
	$(call four_state,$(four_state_dir)/ipp_port.$(VERIFY_STAGE).log,$(four_state_port_final),ipp_port_tb.sv,four_state_port_tb)
	$(call four_state,$(four_state_dir)/shiyan_ipp.$(VERIFY_STAGE).0.log,$(four_state_top_final), \
		shiyan_ipp_tb.sv,four_state_top_tb,+cfg_phase=0)
	$(call four_state,$(four_state_dir)/shiyan_ipp.$(VERIFY_STAGE).1.log,$(four_state_top_final), \
		shiyan_ipp_tb.sv,four_state_top_tb,+cfg_phase=1)
	$(call four_state_passed,$(four_state_dir)/ipp_port.$(VERIFY_STAGE).log)
	$(call four_state_passed,$(four_state_dir)/shiyan_ipp.$(VERIFY_STAGE).0.log)
	$(call four_state_passed,$(four_state_dir)/shiyan_ipp.$(VERIFY_STAGE).1.log)

# Copies of the synthesized netlists in which the register behind crd_valid, and at the top the one behind
# axi_bvalid, keeps its unknown start: each run must fail and name that output.
held := $(four_state_dir)/held
four-state-fails: $(VERIFY_DIR)/cells.f $(PORT_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)
	mkdir -p $(held)
	$(PYTHON) scripts/four_state/hold_register.py --netlist $(PORT_SYNTH_NETLIST) --port crd_valid --cells $(kit_cells) \
		--out $(held)/ipp_port.v
	$(call four_state,$(held)/ipp_port.log,$(held)/ipp_port.v,ipp_port_tb.sv,four_state_port_tb)
	! $(call four_state_passed,$(held)/ipp_port.log)
	grep -q 'after reset: crd_valid is unknown' $(held)/ipp_port.log
	$(PYTHON) scripts/four_state/hold_register.py --netlist $(TOP_SYNTH_NETLIST) --port axi_bvalid --cells $(kit_cells) \
		--out $(held)/shiyan_ipp.v
	$(call four_state,$(held)/shiyan_ipp.log,$(held)/shiyan_ipp.v $(PORT_SYNTH_NETLIST),shiyan_ipp_tb.sv,four_state_top_tb)
	! $(call four_state_passed,$(held)/shiyan_ipp.log)
	grep -q 'after reset: axi_bvalid is unknown' $(held)/shiyan_ipp.log
	@echo "PASS: the four-state simulation refused a lost reset behind crd_valid and behind axi_bvalid"

# counter wrap: a wrapper loads every counter just below bit 29, 30, 31 or the wrap through the design's
# hierarchy, which the sign-off testbench may not do, and the counter_wrap run then counts real drops across
counter_wrap_dir ?= $(VERIFY_DIR)/counter_wrap
counter_wrap_cases := tests/cases/counter_wrap
COUNTER_WRAP_DESIGN ?= design.json
COUNTER_WRAP_FILES ?= build/rtl/shiyan_ipp.files
COUNTER_WRAP_BENCH ?= tb
counter_wrap_bench = $(COUNTER_WRAP_BENCH)/ipp_ref_pkg.sv $(COUNTER_WRAP_BENCH)/shiyan_ipp_tb.sv
core_period = $$($(PYTHON) -c 'import json; print(json.load(open("$(COUNTER_WRAP_DESIGN)"))["clocks"][0]["period_ns"])')

# a patched copy's source list, for the same run on its RTL and testbench
%/rtl/shiyan_ipp.files: %/copy.done
	mkdir -p $(@D)
	$(rtl_list) $*/src/design.json > $@

# $(call counter_wrap,log,rtl file list,top and its files)
define counter_wrap
	poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(counter_wrap_dir)/cache \
		-DFUNCTIONAL -DUNIT_DELAY= -f $(VERIFY_DIR)/cells.f -f $(2) $(counter_wrap_bench) $(3) \
		-f $(counter_wrap_cases)/starts.f +test=counter_wrap +period_ns=$(core_period) > $(1) 2>&1 || true
	grep -v -e '^counter wrap: port' -e 'warning' $(1) | tail -12
endef
counter_wrap_passed = { test "$$(grep -v '^poppy:' $(1) | tail -1)" = "BENCH PASS" && ! grep -q '^ERROR' $(1); }

.PHONY: counter-wrap counter-wrap-fails
counter-wrap: $(VERIFY_DIR)/cells.f $(COUNTER_WRAP_FILES)
	mkdir -p $(counter_wrap_dir)
	$(call counter_wrap,$(counter_wrap_dir)/sim.log,$(COUNTER_WRAP_FILES), \
		$(COUNTER_WRAP_BENCH)/counter_wrap_tb.sv --top counter_wrap_tb)
	$(call counter_wrap_passed,$(counter_wrap_dir)/sim.log)
	test $$(grep -c '^counter wrap: port [0-3] counter [0-7] from .*, carry into bit \(29\|3[0-2]\)$$' \
		$(counter_wrap_dir)/sim.log) -eq 32

# The same run on a copy of the RTL whose counter 3 has bit 29 stuck at 0 at the register's output, which must
# fail on the read of port 1 after its carry into bit 29, and the run without the load, which must fail on the
# first read.
counter_wrap_mutant := $(counter_wrap_dir)/bit29_stuck
counter-wrap-fails: $(VERIFY_DIR)/cells.f build/rtl/shiyan_ipp.files
	rm -rf $(counter_wrap_mutant) && mkdir -p $(counter_wrap_mutant)
	cp -r rtl $(counter_wrap_mutant)/rtl
	patch -d $(counter_wrap_mutant) -p1 --forward --no-backup-if-mismatch -s < $(counter_wrap_cases)/bit29_stuck.patch
	sed 's#^rtl/#$(counter_wrap_mutant)/rtl/#' build/rtl/shiyan_ipp.files > $(counter_wrap_mutant)/files.f
	$(call counter_wrap,$(counter_wrap_mutant)/sim.log,$(counter_wrap_mutant)/files.f, \
		tb/counter_wrap_tb.sv --top counter_wrap_tb)
	! $(call counter_wrap_passed,$(counter_wrap_mutant)/sim.log)
	grep -q '^ERROR cycle [0-9]*: port 1 counter 3 reads [0-9]*, expected 5368709[1-9][0-9] to' \
		$(counter_wrap_mutant)/sim.log
	$(call counter_wrap,$(counter_wrap_dir)/unloaded.log,build/rtl/shiyan_ipp.files,--top shiyan_ipp_tb)
	! $(call counter_wrap_passed,$(counter_wrap_dir)/unloaded.log)
	grep -q '^ERROR cycle [0-9]*: port 0 counter 0 reads 0, expected 536870896 to 536870896$$' \
		$(counter_wrap_dir)/unloaded.log
	@echo "PASS: the counter-wrap run refused bit 29 of counter 3 stuck at 0, and counters left without the load"
