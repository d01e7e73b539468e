# equivalence of the partition's netlists with its RTL, by eqcheck

# eqcheck refuses paths through a symbolic link, and build is one
equiv_root := $(shell readlink -f build)/equiv
equiv_libs = $(sort $(wildcard $(abspath $(PLATFORM_DIR))/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
	$(wildcard $(abspath $(PLATFORM_DIR))/lib/NLDM/fake*.lib)
equiv_real_libs = $(foreach lib,$(equiv_libs),$(shell readlink -f $(lib)))
scan_outputs := scan_out

# $(call equiv_job,folder,netlist[,source list,synthesis stages]): the reference and a copy of the netlist
# without the scan outputs, which only the stitched chains drive, and the job that compares one with the
# other; the frozen RTL and its synthesis unless another source list and stages folder are given
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top ipp_port $(addprefix --lib ,$(equiv_real_libs)) $(addprefix --remove-port ,$(scan_outputs)) \
		--findings $(1)/in/ref.findings --threads 4 -o $(1)/in/ref.v -f $(or $(3),build/rtl/ipp_port.files) > $(1)/ref.log 2>&1
	$(PYTHON) tools/drop_outputs.py $(2) $(1)/in/net.v ipp_port $(scan_outputs)
	cp -r $(or $(4),build/synth/ipp_port/stages) $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'ipp_port'" \
		"verilog_design2_top: 'ipp_port'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(equiv_real_libs)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 4" \
		"budget_wall_s: 1800" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(1)/job.yaml
endef
equiv_run = cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv equiv-placed equiv-fails
.SECONDEXPANSION:
equiv: $$(PORT_NETLIST) build/rtl/ipp_port.files
	$(call equiv_job,$(equiv_root)/ipp_port.synth,$(PORT_NETLIST))
	$(call equiv_run,$(equiv_root)/ipp_port.synth)
	grep Verdict $(equiv_root)/ipp_port.synth/run.log

# the last netlist of the layout that continuous integration builds
equiv-placed: $$(PORT_PLACED_NETLIST) $$(PORT_NETLIST) build/rtl/ipp_port.files
	$(call equiv_job,$(equiv_root)/ipp_port.placed,$(PORT_PLACED_NETLIST))
	$(call equiv_run,$(equiv_root)/ipp_port.placed)
	grep Verdict $(equiv_root)/ipp_port.placed/run.log

# the same job must find one gate of the netlist changed from AND to OR (exit 1, not an undecided 2)
equiv-fails: $$(PORT_NETLIST) build/rtl/ipp_port.files
	$(call equiv_job,$(equiv_root)/ipp_port.damaged,$(PORT_NETLIST))
	cp $(equiv_root)/ipp_port.damaged/in/net.v $(equiv_root)/ipp_port.damaged/net.v.before
	sed -i '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(equiv_root)/ipp_port.damaged/in/net.v
	! cmp -s $(equiv_root)/ipp_port.damaged/net.v.before $(equiv_root)/ipp_port.damaged/in/net.v
	cd $(equiv_root)/ipp_port.damaged && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; } \
		&& grep Verdict run.log && test $$status -eq 1

# release 1.3's placed partition against release 1.2's RTL, the ECO's copy, or another layout by release 1.3's
# rules against the copy that its netlist was synthesized from
R13_EQUIV_NAME ?= ipp_port_r13
.PHONY: r13-equiv-placed
r13-equiv-placed: $$(R13_PORT_LAYOUT)/4_place.v $$(R13_PORT_NETLIST)
	$(call equiv_job,$(equiv_root)/$(R13_EQUIV_NAME).placed,$(R13_PORT_LAYOUT)/4_place.v,$(dir $(R13_PORT_NETLIST))ipp_port.files,$(dir $(R13_PORT_NETLIST))stages)
	$(call equiv_run,$(equiv_root)/$(R13_EQUIV_NAME).placed)
	grep Verdict $(equiv_root)/$(R13_EQUIV_NAME).placed/run.log
