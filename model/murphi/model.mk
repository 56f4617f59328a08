MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/../../build/murphi)
MODEL_RUMUR := rumur --pack-state off
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# CHECKED MODELS
MODEL_DEADLOCK_merge_messages := stuck
MODEL_DEADLOCK_merge_pipeline := off

# VARIANTS THAT MUST FAIL
# Each one flips a single constant and must report the named assertion, so the checks keep their reach.
MODEL_BASE_no_second_compare := merge_pipeline
MODEL_EDIT_no_second_compare := s/SECOND_MARKER_COMPARE : true;/SECOND_MARKER_COMPARE : false;/
MODEL_EXPECT_no_second_compare := event stamped against the newest marker not after it

MODEL_BASE_late_marker := merge_pipeline
MODEL_EDIT_late_marker := s/LATE_MARKER : false;/LATE_MARKER : true;/
MODEL_EXPECT_late_marker := event stamped against the newest marker not after it

MODEL_BASE_all_pairs := merge_messages
MODEL_EDIT_all_pairs := s/ALL_PAIRS : false;/ALL_PAIRS : true;/
MODEL_EXPECT_all_pairs := exactly one head wins

MODEL_VARIANTS := no_second_compare late_marker all_pairs

.PHONY: model
model: $(MODEL_BUILD)/merge_messages.pass $(MODEL_BUILD)/merge_pipeline.pass \
       $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(variant).found)

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads 4 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "MODEL FAIL $*"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 3 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@

# Variants run on one thread, so that the search is breadth first and the trace is a shortest one.
$(MODEL_BUILD)/%.found: $(MODEL_DIR)/model.mk $(MODEL_DIR)/merge_messages.m $(MODEL_DIR)/merge_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed '$(MODEL_EDIT_$*)' $(MODEL_DIR)/$(MODEL_BASE_$*).m > $(MODEL_BUILD)/$*.m
	! cmp -s $(MODEL_DIR)/$(MODEL_BASE_$*).m $(MODEL_BUILD)/$*.m
	$(MODEL_RUMUR) --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$(MODEL_BASE_$*)) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1 \
	  || { tail -n 20 $(MODEL_BUILD)/$*.log; echo "MODEL FAIL $* did not stop on an error"; exit 1; }
	grep -q "Assertion failed: .*$(MODEL_EXPECT_$*)" $(MODEL_BUILD)/$*.log \
	  || { echo "MODEL FAIL $* stopped on another error"; exit 1; }
	touch $@
