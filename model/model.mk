# Murphi models of the accumulation buffer

MODEL_OUT := build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# A cycle model always has an idle rule, so the stuttering deadlock check would only flag the
# idle state. Deadlock is checked by the liveness property instead.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Runs: source, constants to override, and for a planted fault the message it must report
MODEL_RUNS := messages messages_liveness pipeline_lane0 pipeline_lane1
MODEL_FAULTS := messages_fault1 messages_fault2 messages_fault3 messages_fault4 \
                pipeline_fault1 pipeline_fault2 pipeline_fault3

model_source.messages := model/acb_messages.m
model_source.messages_liveness := model/acb_messages.m
model_set.messages_liveness := MAX_UNFINISHED=4 PROVE_LIVENESS=1
model_source.pipeline_lane0 := model/acb_pipeline.m
model_source.pipeline_lane1 := model/acb_pipeline.m
model_set.pipeline_lane1 := PAIR_LANE=1

model_source.messages_fault1 := model/acb_messages.m
model_set.messages_fault1 := MAX_UNFINISHED=2 PROVE_LIVENESS=1 FAULT=1
model_expect.messages_fault1 := liveness property "every started layer is reported" violated

model_source.messages_fault2 := model/acb_messages.m
model_set.messages_fault2 := FAULT=2
model_expect.messages_fault2 := result dropped within the drain contract

model_source.messages_fault3 := model/acb_messages.m
model_set.messages_fault3 := FAULT=3
model_expect.messages_fault3 := start with every layer slot in use

model_source.messages_fault4 := model/acb_messages.m
model_set.messages_fault4 := FAULT=4
model_expect.messages_fault4 := layer_done before the results of the layer have left

model_source.pipeline_fault1 := model/acb_pipeline.m
model_set.pipeline_fault1 := FAULT=1
model_expect.pipeline_fault1 := undefined operand reaches the adder

model_source.pipeline_fault2 := model/acb_pipeline.m
model_set.pipeline_fault2 := PAIR_LANE=1 FAULT=2
model_expect.pipeline_fault2 := operand differs from the reference sum

model_source.pipeline_fault3 := model/acb_pipeline.m
model_set.pipeline_fault3 := FAULT=3
model_expect.pipeline_fault3 := operand differs from the reference sum

.PHONY: model model-faults
.SECONDARY: $(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(MODEL_OUT)/$(run).m $(MODEL_OUT)/$(run).c)

# Each run gets its own copy of the model with its constants set. A setting that matches no
# line fails the build rather than leaving the default in place.
$(MODEL_OUT)/%.m: model/acb_messages.m model/acb_pipeline.m model/model.mk
	@mkdir -p $(MODEL_OUT)
	@test -n "$(model_source.$*)" || { echo "model: no source for $*" >&2; exit 1; }
	cp $(model_source.$*) $@.tmp
	@for setting in $(model_set.$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : [0-9][0-9]*;/  $$name : $$value;/" $@.tmp; \
	  grep -q "^  $$name : $$value;" $@.tmp || { echo "model: $$name not set in $@" >&2; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Runs go one at a time, because each verifier takes all of its threads
model_run = timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1).verifier > $(MODEL_OUT)/$(1).log 2>&1; \
  echo "exit $$?" >> $(MODEL_OUT)/$(1).log

model_summary = sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in [0-9]*s\)\.$$/\1/p' \
  $(MODEL_OUT)/$(1).log | tail -n 1

define model_check_pass
$(call model_run,$(1)); \
if grep -q '^exit 0$$' $(MODEL_OUT)/$(1).log && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
  echo "$(1): pass, $$($(call model_summary,$(1)))"; \
else \
  echo "$(1): FAIL, see $(MODEL_OUT)/$(1).log"; status=1; \
fi;
endef

define model_check_fault
$(call model_run,$(1)); \
if grep -q '^exit 0$$' $(MODEL_OUT)/$(1).log; then \
  echo "$(1): FAIL, the planted fault was not found"; status=1; \
elif grep -qF '$(model_expect.$(1))' $(MODEL_OUT)/$(1).log; then \
  echo '$(1): found as expected, $(model_expect.$(1))'; \
else \
  echo "$(1): FAIL, no '$(model_expect.$(1))' in $(MODEL_OUT)/$(1).log"; status=1; \
fi;
endef

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.verifier)
	@status=0; \
	$(foreach run,$(MODEL_RUNS),$(call model_check_pass,$(run))) \
	exit $$status

model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.verifier)
	@status=0; \
	$(foreach run,$(MODEL_FAULTS),$(call model_check_fault,$(run))) \
	exit $$status
