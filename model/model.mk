MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS = $(THREADS)
RUMUR_FLAGS = --deadlock-detection off --threads $(MODEL_THREADS) --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# checked configurations
MODEL_CHECKS := protocol pipeline pipeline_three_entries pipeline_fresh_match

$(MODEL_DIR)/protocol.m: model/protocol.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/pipeline.m: model/pipeline.m
	@mkdir -p $(@D)
	cp $< $@

# a third entry can hold a miss request for a fill line and a lookup for a free way
# this size finishes in time only without data errors
$(MODEL_DIR)/pipeline_three_entries.m: model/pipeline.m
	@mkdir -p $(@D)
	sed 's/^  ENTRIES: 2;$$/  ENTRIES: 3;/; s/^  DATA_ERRORS: true;$$/  DATA_ERRORS: false;/' $< > $@
	grep -q '^  ENTRIES: 3;$$' $@
	grep -q '^  DATA_ERRORS: false;$$' $@

# the miss decision compares the line with the tracker again at e4, so it needs neither stage compares nor a retire guard
$(MODEL_DIR)/pipeline_fresh_match.m: model/pipeline.m
	@mkdir -p $(@D)
	sed 's/^  FRESH_MATCH: false;$$/  FRESH_MATCH: true;/; s/^  AHEAD_COMPARE: true;$$/  AHEAD_COMPARE: false;/; s/^  RETIRE_GUARD: true;$$/  RETIRE_GUARD: false;/' $< > $@
	grep -q '^  FRESH_MATCH: true;$$' $@
	grep -q '^  AHEAD_COMPARE: false;$$' $@
	grep -q '^  RETIRE_GUARD: false;$$' $@

# every fault setting must be caught with its own message
# safety faults are searched on one thread, which reports the shortest trace
define model_fault
$(MODEL_DIR)/$(1)_no_$(2).c: MODEL_THREADS = $(5)

$(MODEL_DIR)/$(1)_no_$(2).m: model/$(1).m
	@mkdir -p $$(@D)
	sed 's/^  $(3): true;$$$$/  $(3): false;/' $$< > $$@
	grep -q '^  $(3): false;$$$$' $$@

$(MODEL_DIR)/$(1)_no_$(2).caught: $(MODEL_DIR)/$(1)_no_$(2).run FORCE
	@if grep -q 'No error found' $$<.log; then echo '$(1) with $(3) off passed'; exit 1; fi
	@grep -q '$(4)' $$<.log || { echo '$(1) with $(3) off did not report the expected error'; tail -n 20 $$<.log; exit 1; }
	@grep -o '$(4)' $$<.log | head -n 1 | sed 's/^/$(1) with $(3) off: /'
	@touch $$@

MODEL_FAULT_TARGETS += $(MODEL_DIR)/$(1)_no_$(2).caught
endef

$(eval $(call model_fault,protocol,drain_first,DRAIN_FIRST,fetch served from a patch it did not match\|patched fetch served from the bank\|stale line returned after a command,1))
$(eval $(call model_fault,protocol,reserve_fill_line,RESERVE_FILL_LINE,fill beat with no free fill-buffer line,1))
$(eval $(call model_fault,protocol,l2_reset_drops,L2_RESET_DROPS,beat [01] for an entry not waiting for one\|fetch returned another line,1))
$(eval $(call model_fault,protocol,credit_after_ready,CREDIT_AFTER_READY,liveness property "[^"]*" violated,$(THREADS)))
$(eval $(call model_fault,pipeline,ahead_compare,AHEAD_COMPARE,second tracker entry for one line\|line written valid into a second way,1))
$(eval $(call model_fault,pipeline,admit_in_flight,ADMIT_IN_FLIGHT,waiter list overflow\|miss found no free tracker entry after issue\|miss found every way of its set claimed after issue,1))
$(eval $(call model_fault,pipeline,retire_guard,RETIRE_GUARD,miss joined a free tracker entry\|miss joined an entry of another line,1))
$(eval $(call model_fault,pipeline,level_replay,LEVEL_REPLAY,liveness property "[^"]*" violated,$(THREADS)))
$(eval $(call model_fault,pipeline,answer_reserves,ANSWER_RESERVES,return queue overflow,1))

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m model/model.mk
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits 1 on a counterexample, timeout exits 124
$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.bin FORCE
	@echo 'model $*'
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.log 2>&1 || status=$$?; \
	echo $$status > $@; \
	if [ $$status -eq 124 ]; then echo 'model $* ran out of time'; fi; \
	grep -A 3 'Status:' $@.log | tr -s '\n\t' '  '; echo; \
	grep -A 2 'State Space Explored:' $@.log | tail -n 1

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.run FORCE
	@if [ "$$(cat $<)" != 0 ] || ! grep -q 'No error found' $<.log; then \
	  grep -B 2 -A 2 'error trace for\|violated\|not hit\|Assertion failed' $<.log | head -n 20; \
	  echo 'model $* failed, see $<.log'; exit 1; fi
	@touch $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin $(MODEL_DIR)/%.run

.PHONY: model
model: $(foreach m,$(MODEL_CHECKS),$(MODEL_DIR)/$(m).pass) $(MODEL_FAULT_TARGETS)

# bank invariants behind the mutants that no test reaches. line_read_open drops the command rule of the bank's
# contract and is expected to fail, which sby counts as a pass. plru_clear takes as given what drained proves of
# a command under the top's drain rule.
PROOF_DIR := $(BUILD)/proofs
PROOF_TASKS := line_read line_read_open write_step drained plru_clear four_valid

.PHONY: proofs
proofs:
	@mkdir -p $(PROOF_DIR)
	@for task in $(PROOF_TASKS); do \
	  (cd tb/proofs && timeout 600 sby -f --prefix $(abspath $(PROOF_DIR))/$$task bank_invariants.sby $$task) \
	    >$(PROOF_DIR)/$$task.log 2>&1 || { tail -n 20 $(PROOF_DIR)/$$task.log; echo "proof $$task failed"; exit 1; }; \
	  grep -h "DONE" $(PROOF_DIR)/$$task.log | tail -n 1; \
	done
