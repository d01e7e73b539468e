# Each egress case of release 1.5's testbench must fail on the design before the mend and pass on release 1.5's
# copy. A case runs alone (+case=N) in its run, on release 1.5's testbench with the ECO's RTL or with release
# 1.5's, and only a failure of that run counts.
R15_CASES := 30 31 32 33
R15_FAILING_CASES := egress-cases egress-cases-fail
r15_cases_dir ?= build/r15_cases
# the run that holds each case
r15_case_test = $(if $(filter 30 31,$(1)),drops,credits)
r15_case_config = $(call case_copy_config,$(1),$(2),$(R15_DIR)/src/design.json,signoff/shiyan_ipp_r15.toml)

.PHONY: egress-cases egress-cases-fail
egress-cases: $(r15_cases_dir)/clean.passed
egress-cases-fail: $(foreach case,$(R15_CASES),$(r15_cases_dir)/case$(case).failed)
	@echo "PASS: each of the $(words $(R15_CASES)) egress cases failed on the design before the mend"

$(r15_cases_dir)/clean.passed: $(R15_DIR)/copy.done r15/cases.mk signoff/shiyan_ipp_r15.toml
	rm -rf $(r15_cases_dir)/clean && mkdir -p $(r15_cases_dir)/clean
	cp -r $(R15_DIR)/src/rtl $(r15_cases_dir)/clean/rtl
	$(call r15_case_config,$(r15_cases_dir)/clean,$(foreach case,$(R15_CASES),"+test=$(call r15_case_test,$(case)) +case=$(case)"))
	signoff run $(r15_cases_dir)/clean/shiyan_ipp.toml --only bench --out $(r15_cases_dir)/clean/signoff -j 4 \
		> $(r15_cases_dir)/clean/signoff.log 2>&1 || { cat $(r15_cases_dir)/clean/signoff.log; exit 1; }
	touch $@

$(r15_cases_dir)/case%.failed: $(r15_cases_dir)/clean.passed $(ECO_DIR)/copy.done
	rm -rf $(r15_cases_dir)/case$* && mkdir -p $(r15_cases_dir)/case$*
	cp -r $(ECO_DIR)/src/rtl $(r15_cases_dir)/case$*/rtl
	$(call r15_case_config,$(r15_cases_dir)/case$*,"+test=$(call r15_case_test,$*) +case=$*")
	if signoff run $(r15_cases_dir)/case$*/shiyan_ipp.toml --only bench --out $(r15_cases_dir)/case$*/signoff -j 4 \
		> $(r15_cases_dir)/case$*/signoff.log 2>&1; then \
		echo "egress case $* passed on the design before the mend"; exit 1; fi
	@grep -E '^ +fail run/test=$(call r15_case_test,$*),case=$*:' $(r15_cases_dir)/case$*/signoff.log \
		|| { cat $(r15_cases_dir)/case$*/signoff.log; exit 1; }
	touch $@
