MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_INCLUDED := $(filter-out $(lastword $(MAKEFILE_LIST)),$(MAKEFILE_LIST))
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
PYTHON3 ?= python3
PIPELINE_MODEL := $(MODEL_DIR)/murphi/dddc_pipeline.m
MESSAGES_MODEL := $(MODEL_DIR)/murphi/dddc_messages.m

.PHONY: model model-counterexamples model-reference model-cases

# generate, compile and run one verifier: name, source, threads
define model_run
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(3) --deadlock-detection off -o $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$? > $(MODEL_BUILD)/$(1).status
endef

# a pass needs a clean exit, no error and every cover reached
define model_pass
	@test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 && grep -q "No error found" $(MODEL_BUILD)/$(1).log \
	  || { echo "MODEL FAIL $(1): see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@! grep "hit 0 times" $(MODEL_BUILD)/$(1).log || { echo "MODEL FAIL $(1): cover not reached"; exit 1; }
	@echo "MODEL PASS $(1): $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"
endef

define model_fails_with
	@grep -q '$(2)' $(MODEL_BUILD)/$(1).log || { echo "MODEL FAIL $(1): expected '$(2)'"; exit 1; }
	@echo 'COUNTEREXAMPLE $(1): $(2), trace in $(MODEL_BUILD)/$(1).log'
endef

# switch one fix off: name, source, sed script, check that the edit took
define model_variant
	mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	grep -q '$(4)' $(MODEL_BUILD)/$(1).m
endef

model:
	$(call model_run,messages,$(MESSAGES_MODEL),$(MODEL_THREADS))
	$(call model_run,pipeline,$(PIPELINE_MODEL),$(MODEL_THREADS))
	$(call model_pass,messages)
	$(call model_pass,pipeline)

CANCEL_WINS_OFF := -e 's/^  FIX_CANCEL_WINS: true;/  FIX_CANCEL_WINS: false;/'
RECENT_ROOM_OFF := -e 's/^  FIX_RECENT_ROOM: true;/  FIX_RECENT_ROOM: false;/' -e 's/^  RECENT_ENTRIES: 2;/  RECENT_ENTRIES: 1;/'
SHORT_RECENT_HOLD := -e 's/recent\[r\].hold := 3;/recent[r].hold := 2;/'
EXIT_COMPARE_OFF := -e 's/^  FIX_EXIT_RAW_COMPARE: true;/  FIX_EXIT_RAW_COMPARE: false;/'

# one thread, so the search is breadth first and the trace is a shortest one
model-counterexamples:
	$(call model_variant,pipeline_without_cancel_wins,$(PIPELINE_MODEL),$(CANCEL_WINS_OFF),FIX_CANCEL_WINS: false)
	$(call model_run,pipeline_without_cancel_wins,$(MODEL_BUILD)/pipeline_without_cancel_wins.m,1)
	$(call model_fails_with,pipeline_without_cancel_wins,invariant "announced slot freed" failed)
	$(call model_variant,pipeline_without_recent_room,$(PIPELINE_MODEL),$(RECENT_ROOM_OFF),FIX_RECENT_ROOM: false)
	$(call model_run,pipeline_without_recent_room,$(MODEL_BUILD)/pipeline_without_recent_room.m,1)
	$(call model_fails_with,pipeline_without_recent_room,a write replaces newer data in memory)
	$(call model_variant,messages_without_recent_room,$(MESSAGES_MODEL),$(RECENT_ROOM_OFF),FIX_RECENT_ROOM: false)
	$(call model_run,messages_without_recent_room,$(MODEL_BUILD)/messages_without_recent_room.m,1)
	$(call model_fails_with,messages_without_recent_room,a write replaces newer data in memory)
	$(call model_variant,pipeline_short_recent_hold,$(PIPELINE_MODEL),$(SHORT_RECENT_HOLD),hold := 2;)
	$(call model_run,pipeline_short_recent_hold,$(MODEL_BUILD)/pipeline_short_recent_hold.m,1)
	$(call model_fails_with,pipeline_short_recent_hold,a write replaces newer data in memory)
	$(call model_variant,pipeline_without_exit_compare,$(PIPELINE_MODEL),$(EXIT_COMPARE_OFF),FIX_EXIT_RAW_COMPARE: false)
	$(call model_run,pipeline_without_exit_compare,$(MODEL_BUILD)/pipeline_without_exit_compare.m,$(MODEL_THREADS))
	$(call model_pass,pipeline_without_exit_compare)

model-reference:
	$(PYTHON3) $(MODEL_DIR)/test_dddc_ref.py

model-cases:
	$(PYTHON3) $(MODEL_DIR)/gen_cases.py
	$(PYTHON3) $(MODEL_DIR)/test_dddc_ref.py

# when included, leave the default goal to the including makefile
ifneq ($(MODEL_INCLUDED),)
.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
endif
