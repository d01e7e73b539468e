# Each counter-clear case of the ECO's bench (30 to 40), and case 28 with its fault of release 1.1, must fail on
# the RTL fault that it guards against. A case runs alone (+case=N) on a copy of the ECO's RTL with its patch
# applied, and only a failure of that run counts.
ECO_DIR ?= build/eco
ECO_CASES := 28 30 31 32 33 34 35 36 37 38 39 40
eco_cases_dir ?= build/eco_cases
eco_cases_threads ?= 4
eco_cases_sources := $(ECO_DIR)/copy.done signoff/shiyan_ipp_eco.toml eco/cases.mk

# the run that holds each case, and its fault
eco_case_test = $(if $(filter 28,$(1)),core_reset,counters)
eco_case_patch = $(if $(filter 28,$(1)),tests/cases/bench_cases/case28.patch,eco/cases/case$(1).patch)

# the design description and sign-off configuration of a copy, with the ECO's bench
eco_case_config = $(call case_copy_config,$(1),$(2),$(ECO_DIR)/src/design.json,signoff/shiyan_ipp_eco.toml)

.PHONY: eco-bench-cases eco-bench-cases-fail
eco-bench-cases: $(eco_cases_dir)/clean.passed
eco-bench-cases-fail: $(foreach case,$(ECO_CASES),$(eco_cases_dir)/case$(case).failed)
	@echo "PASS: each of the $(words $(ECO_CASES)) ECO bench cases failed on its own RTL fault"

# every case alone passes on the ECO's RTL as it is
$(eco_cases_dir)/clean.passed: $(eco_cases_sources)
	rm -rf $(eco_cases_dir)/clean && mkdir -p $(eco_cases_dir)/clean
	cp -r $(ECO_DIR)/src/rtl $(eco_cases_dir)/clean/rtl
	$(call eco_case_config,$(eco_cases_dir)/clean,$(foreach case,$(ECO_CASES),"+test=$(call eco_case_test,$(case)) +case=$(case)"))
	signoff run $(eco_cases_dir)/clean/shiyan_ipp.toml --only bench --out $(eco_cases_dir)/clean/signoff -j $(eco_cases_threads) \
		> $(eco_cases_dir)/clean/signoff.log 2>&1 || { cat $(eco_cases_dir)/clean/signoff.log; exit 1; }
	touch $@

define eco_case_rule
$(eco_cases_dir)/case$(1).failed: $(call eco_case_patch,$(1)) $(eco_cases_dir)/clean.passed
	rm -rf $(eco_cases_dir)/case$(1) && mkdir -p $(eco_cases_dir)/case$(1)
	cp -r $(ECO_DIR)/src/rtl $(eco_cases_dir)/case$(1)/rtl
	patch -d $(eco_cases_dir)/case$(1) -p1 --forward --no-backup-if-mismatch -s < $(call eco_case_patch,$(1))
	$(call eco_case_config,$(eco_cases_dir)/case$(1),"+test=$(call eco_case_test,$(1)) +case=$(1)")
	if signoff run $(eco_cases_dir)/case$(1)/shiyan_ipp.toml --only bench --out $(eco_cases_dir)/case$(1)/signoff -j $(eco_cases_threads) \
		> $(eco_cases_dir)/case$(1)/signoff.log 2>&1; then \
		echo "ECO bench case $(1) passed on its fault: $$$$(head -1 $(call eco_case_patch,$(1)))"; exit 1; fi
	@grep -E '^ +fail run/test=$(call eco_case_test,$(1)),case=$(1):' $(eco_cases_dir)/case$(1)/signoff.log \
		|| { cat $(eco_cases_dir)/case$(1)/signoff.log; exit 1; }
	touch $$@
endef
$(foreach case,$(ECO_CASES),$(eval $(call eco_case_rule,$(case))))
