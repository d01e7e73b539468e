MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model model-pipeline model-chain model-negative

model: model-pipeline model-chain model-negative

# $(1) verifier name, $(2) model source, $(3) sed edits of its constants, $(4) threads
define model_build
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_DIR)
	sed $(3) $(2) > $(MODEL_DIR)/$(1).m
	rumur --quiet --threads $(4) --deadlock-detection stuck --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# $(1) verifier name, $(2) model source
define model_pass
	$(call model_build,$(1),$(2),-e '',$(MODEL_THREADS))
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 \
	  || { tail -n 60 $(MODEL_DIR)/$(1).log; echo "$(1): FAILED (exit $$?, 124 is the time limit)"; exit 1; }
	@echo "$(1): passed, $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' ')"
endef

# a seeded fault that the model must catch with the given message
# $(1) verifier name, $(2) model source, $(3) sed edits, $(4) expected message
define model_catch
	$(call model_build,$(1),$(2),$(3),1)
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(4)' $(MODEL_DIR)/$(1).log; then \
	  echo "$(1): FAILED, the seeded fault was not caught as expected (exit $$status)"; exit 1; fi
	@echo "$(1): caught as expected, $(4)"
endef

model-pipeline:
	$(call model_pass,pipeline,model/pipeline.m)

model-chain: model-pipeline
	$(call model_pass,chain,model/chain.m)

# negative runs, one thread each so that the first error found is always the same
model-negative: model-chain
	$(call model_catch,pipeline_reuse_gap5,model/pipeline.m,-e 's/DEPENDENT_GAP: 6;/DEPENDENT_GAP: 5;/',a write takes away the old value)
	$(call model_catch,pipeline_reuse_gap5_data,model/pipeline.m,-e 's/DEPENDENT_GAP: 6;/DEPENDENT_GAP: 5;/' -e 's/OWNERSHIP: true;/OWNERSHIP: false;/',neither the old nor the new result)
	$(call model_catch,pipeline_commit_first,model/pipeline.m,-e 's/FAULT: 0;/FAULT: 1;/' -e 's/OWNERSHIP: true;/OWNERSHIP: false;/',a node slot that was never written)
	$(call model_catch,pipeline_write_in_read_cycle,model/pipeline.m,-e 's/FAULT: 0;/FAULT: 2;/',sees a read and a write in one cycle)
	$(call model_catch,pipeline_pacing2,model/pipeline.m,-e 's/PACING: 4;/PACING: 2;/' -e 's/SCENARIO: 0;/SCENARIO: 4;/',a write waits more than two cycles)
	$(call model_catch,pipeline_lookup_spacing2,model/pipeline.m,-e 's/LOOKUP_SPACING: 3;/LOOKUP_SPACING: 2;/',two node-bank reads in one cycle)
	$(call model_catch,pipeline_pacing3,model/pipeline.m,-e 's/PACING: 4;/PACING: 3;/',a write takes away the old value)
	$(call model_catch,pipeline_pacing3_data,model/pipeline.m,-e 's/PACING: 4;/PACING: 3;/' -e 's/OWNERSHIP: true;/OWNERSHIP: false;/',neither the old nor the new result)
	$(call model_catch,pipeline_giver_first,model/pipeline.m,-e 's/FAULT: 0;/FAULT: 3;/',a write takes away the old value)
	$(call model_catch,pipeline_giver_first_data,model/pipeline.m,-e 's/FAULT: 0;/FAULT: 3;/' -e 's/OWNERSHIP: true;/OWNERSHIP: false;/',neither the old nor the new result)
	$(call model_catch,pipeline_separator_first_data,model/pipeline.m,-e 's/FAULT: 0;/FAULT: 4;/' -e 's/OWNERSHIP: true;/OWNERSHIP: false;/',neither the old nor the new result)
	$(call model_catch,chain_withdrawn_read,model/chain.m,-e 's/FAULT: 0;/FAULT: 1;/',an answer arrives with no counter read outstanding)
	$(call model_catch,chain_overtake,model/chain.m,-e 's/FAULT: 0;/FAULT: 2;/' -e 's/PACING: 4;/PACING: 1;/',applies writes out of order)
	$(call model_catch,chain_answer_forwarded,model/chain.m,-e 's/FAULT: 0;/FAULT: 3;/',answered by the wrong port)
	$(call model_catch,chain_pacing2,model/chain.m,-e 's/PACING: 4;/PACING: 2;/',a write waits more than two cycles)
