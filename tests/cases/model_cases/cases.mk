# Each protocol-model case of the testbench must fail on the RTL fault that it guards against. A case runs
# alone (+case=N) on a copy of rtl/ with its patch applied, and only a failure of that run counts.
MODEL_CASES := 1 2 3 4 5 6 7 8 9 10 11 12
model_cases_dir := build/model_cases
model_cases_tests := tests/cases/model_cases
model_cases_sources := $(wildcard rtl/*.sv) tb/shiyan_ipp_tb.sv tb/ipp_ref_pkg.sv design.json signoff/shiyan_ipp.toml \
	$(model_cases_tests)/cases.mk

# $(call case_copy_config,folder,plusargs[,design description,configuration]): a design description and
# sign-off configuration of the copy whose RTL is folder/rtl, made from design.json and signoff/shiyan_ipp.toml
# unless others are named; also used by the bench cases and the ECO's cases
define case_copy_config
	$(PYTHON) -c 'import json, os, sys; d = json.load(open("$(or $(3),design.json)")); \
		d["files"] = [os.path.join(sys.argv[1], "rtl", os.path.basename(f)) if f.startswith("rtl/") or "/rtl/" in f \
			else f for f in d["files"]]; \
		d["bench"]["plusargs"] = sys.argv[2:]; json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' \
		$(1) $(2)
	sed 's#^design = .*#design = "$(1)/design.json"#' $(or $(4),signoff/shiyan_ipp.toml) > $(1)/shiyan_ipp.toml
endef

.PHONY: model-cases model-cases-fail
model-cases: $(model_cases_dir)/clean.passed
model-cases-fail: $(foreach case,$(MODEL_CASES),$(model_cases_dir)/case$(case).failed)
	@echo "PASS: each of the $(words $(MODEL_CASES)) model cases failed on its own RTL fault"

# every case alone passes on the RTL as it is
$(model_cases_dir)/clean.passed: $(model_cases_sources)
	rm -rf $(model_cases_dir)/clean && mkdir -p $(model_cases_dir)/clean
	cp -r rtl $(model_cases_dir)/clean/rtl
	$(call case_copy_config,$(model_cases_dir)/clean,$(foreach case,$(MODEL_CASES),"+test=model_cases +case=$(case)"))
	signoff run $(model_cases_dir)/clean/shiyan_ipp.toml --only bench --out $(model_cases_dir)/clean/signoff -j 4 \
		> $(model_cases_dir)/clean/signoff.log 2>&1 || { cat $(model_cases_dir)/clean/signoff.log; exit 1; }
	touch $@

$(model_cases_dir)/case%.failed: $(model_cases_tests)/case%.patch $(model_cases_dir)/clean.passed
	rm -rf $(model_cases_dir)/case$* && mkdir -p $(model_cases_dir)/case$*
	cp -r rtl $(model_cases_dir)/case$*/rtl
	patch -d $(model_cases_dir)/case$* -p1 --forward --no-backup-if-mismatch -s < $<
	$(call case_copy_config,$(model_cases_dir)/case$*,"+test=model_cases +case=$*")
	if signoff run $(model_cases_dir)/case$*/shiyan_ipp.toml --only bench --out $(model_cases_dir)/case$*/signoff -j 4 \
		> $(model_cases_dir)/case$*/signoff.log 2>&1; then \
		echo "model case $* passed on its fault: $$(head -1 $<)"; exit 1; fi
	@grep -E '^ +fail run/test=model_cases,case=$*:' $(model_cases_dir)/case$*/signoff.log \
		|| { cat $(model_cases_dir)/case$*/signoff.log; exit 1; }
	touch $@
