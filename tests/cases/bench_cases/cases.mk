# Each case of the inserts, core_reset and counters runs from 23 on must fail on the RTL fault that it guards
# against. A case runs alone (+case=N) on a copy of rtl/ with its patch applied, and only a failure of that run
# counts.
BENCH_CASES := 23 24 25 26 27 28 29
bench_cases_dir ?= build/bench_cases
bench_cases_tests := tests/cases/bench_cases
bench_cases_sources := $(wildcard rtl/*.sv) tb/shiyan_ipp_tb.sv tb/ipp_ref_pkg.sv design.json signoff/shiyan_ipp.toml \
	$(bench_cases_tests)/cases.mk tests/cases/model_cases/cases.mk

# the run that holds each case
bench_case_test = $(if $(filter 28,$(1)),core_reset,$(if $(filter 29,$(1)),counters,inserts))

.PHONY: bench-cases bench-cases-fail
bench-cases: $(bench_cases_dir)/clean.passed
bench-cases-fail: $(foreach case,$(BENCH_CASES),$(bench_cases_dir)/case$(case).failed)
	@echo "PASS: each of the $(words $(BENCH_CASES)) bench cases failed on its own RTL fault"

# every case alone passes on the RTL as it is
$(bench_cases_dir)/clean.passed: $(bench_cases_sources)
	rm -rf $(bench_cases_dir)/clean && mkdir -p $(bench_cases_dir)/clean
	cp -r rtl $(bench_cases_dir)/clean/rtl
	$(call case_copy_config,$(bench_cases_dir)/clean,$(foreach case,$(BENCH_CASES),"+test=$(call bench_case_test,$(case)) +case=$(case)"))
	signoff run $(bench_cases_dir)/clean/shiyan_ipp.toml --only bench --out $(bench_cases_dir)/clean/signoff -j 4 \
		> $(bench_cases_dir)/clean/signoff.log 2>&1 || { cat $(bench_cases_dir)/clean/signoff.log; exit 1; }
	touch $@

$(bench_cases_dir)/case%.failed: $(bench_cases_tests)/case%.patch $(bench_cases_dir)/clean.passed
	rm -rf $(bench_cases_dir)/case$* && mkdir -p $(bench_cases_dir)/case$*
	cp -r rtl $(bench_cases_dir)/case$*/rtl
	patch -d $(bench_cases_dir)/case$* -p1 --forward --no-backup-if-mismatch -s < $<
	$(call case_copy_config,$(bench_cases_dir)/case$*,"+test=$(call bench_case_test,$*) +case=$*")
	if signoff run $(bench_cases_dir)/case$*/shiyan_ipp.toml --only bench --out $(bench_cases_dir)/case$*/signoff -j 4 \
		> $(bench_cases_dir)/case$*/signoff.log 2>&1; then \
		echo "bench case $* passed on its fault: $$(head -1 $<)"; exit 1; fi
	@grep -E '^ +fail run/test=$(call bench_case_test,$*),case=$*:' $(bench_cases_dir)/case$*/signoff.log \
		|| { cat $(bench_cases_dir)/case$*/signoff.log; exit 1; }
	touch $@
