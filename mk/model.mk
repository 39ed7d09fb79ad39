# Protocol models (rumur) and the reference model's tests

BUILD ?= build
MODEL_DIR := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
# Debian's interpreter, where .ci/run installs python3-pytest
TEST_PYTHON ?= /usr/bin/python3

# Each run is a model with some constants set. The design runs must find no error. A run with a rule of
# the plan before review must stop on the property named last, so that its counterexample is repeated.
define model_run
MODEL_RUNS += $(1)
$(MODEL_DIR)/$(1).result: SOURCE := $(2)
$(MODEL_DIR)/$(1).result: SETTINGS := $(3)
$(MODEL_DIR)/$(1).result: EXPECT := $(4)
endef

MODEL_RUNS :=
$(eval $(call model_run,messages,messages,,No error found))
$(eval $(call model_run,messages_one_credit,messages,CREDITS=1,No error found))
$(eval $(call model_run,pipeline,pipeline,,No error found))
$(eval $(call model_run,messages_byte_completion,messages,COMPLETE_ON_BYTES=true,buffer returned with a row unread))
$(eval $(call model_run,pipeline_t1_state,pipeline,T1_FORWARDS_STATE=true,buffer returned with a row unread))
$(eval $(call model_run,pipeline_t1_state_667,pipeline,T1_FORWARDS_STATE=true SEQUENCE=1,buffer returned with a row unread))
$(eval $(call model_run,pipeline_t1_state_676,pipeline,T1_FORWARDS_STATE=true SEQUENCE=2,buffer returned with a row unread))
$(eval $(call model_run,pipeline_t1_state_697,pipeline,T1_FORWARDS_STATE=true SEQUENCE=3,buffer returned with a row unread))
$(eval $(call model_run,pipeline_freed_tail,pipeline,CLEAR_TAIL_ON_FREED_HIT=true,write sent while an older write to its line is unacknowledged))
$(eval $(call model_run,pipeline_a1_stall,pipeline,A1_STALL=true,No error found))
$(eval $(call model_run,pipeline_a1_stall_3slots,pipeline,A1_STALL=true SLOTS=3,No error found))

# The message model has no cycle but its end, so a state with no enabled rule is a deadlock. The
# pipeline model always has an idle cycle and is checked by its liveness property instead.
DEADLOCK = $(if $(filter messages,$(SOURCE)),stuck,off)

# A single thread makes the search breadth first in one order, so a counterexample is the same shortest
# trace on every run.
THREADS = $(if $(findstring No error found,$(EXPECT)),$(MODEL_THREADS),1)

# One verifier at a time keeps the runs within four threads under make -j.
$(MODEL_DIR)/messages_one_credit.result: | $(MODEL_DIR)/messages.result
$(MODEL_DIR)/pipeline.result: | $(MODEL_DIR)/messages_one_credit.result
$(MODEL_DIR)/messages_byte_completion.result: | $(MODEL_DIR)/pipeline.result
$(MODEL_DIR)/pipeline_t1_state.result: | $(MODEL_DIR)/messages_byte_completion.result
$(MODEL_DIR)/pipeline_t1_state_667.result: | $(MODEL_DIR)/pipeline_t1_state.result
$(MODEL_DIR)/pipeline_t1_state_676.result: | $(MODEL_DIR)/pipeline_t1_state_667.result
$(MODEL_DIR)/pipeline_t1_state_697.result: | $(MODEL_DIR)/pipeline_t1_state_676.result
$(MODEL_DIR)/pipeline_freed_tail.result: | $(MODEL_DIR)/pipeline_t1_state_697.result
$(MODEL_DIR)/pipeline_a1_stall.result: | $(MODEL_DIR)/pipeline_freed_tail.result
$(MODEL_DIR)/pipeline_a1_stall_3slots.result: | $(MODEL_DIR)/pipeline_a1_stall.result

$(MODEL_DIR)/%.result: model/messages.m model/pipeline.m mk/model.mk
	@mkdir -p $(MODEL_DIR)
	cp model/$(SOURCE).m $(MODEL_DIR)/$*.m
	@for setting in $(SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$*.m || { echo "model: no constant $$name in $(SOURCE).m"; exit 1; }; \
	done
	$(RUMUR) --quiet --deadlock-detection $(DEADLOCK) --threads $(THREADS) \
	  --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/$*.verifier $(MODEL_DIR)/$*.c
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$*.verifier > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$*.log | tail -n 1 | awk '{print $$1}'); \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "model: $* gave no result, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	if [ "$(EXPECT)" = "No error found" ]; then \
	  [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log \
	    || { echo "model: $* FAILED, see $(MODEL_DIR)/$*.log"; grep -A2 "error trace for" $(MODEL_DIR)/$*.log; exit 1; }; \
	  verdict="no error"; \
	else \
	  [ $$status -ne 0 ] && grep -A2 "error trace for" $(MODEL_DIR)/$*.log | grep -qF "$(EXPECT)" \
	    || { echo "model: $* did not stop on \"$(EXPECT)\", see $(MODEL_DIR)/$*.log"; exit 1; }; \
	  verdict="counterexample: $(EXPECT)"; \
	fi; \
	printf '%-26s %10s states %5s s  %s\n' $* $$states $$seconds "$$verdict" | tee $@

.PHONY: model model-test

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^

model-test:
	$(TEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
