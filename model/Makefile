BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
TIME_LIMIT ?= 300

# Design variants, empty for the planned design
REPORT_PIPE ?=
FWD_DEPTH ?=
OLDEST_RULE ?=

.PHONY: all messages pipeline faults clean

all: messages pipeline

$(BUILD):
	mkdir -p $@

# GENERATE, COMPILE AND CHECK
# $(1) model name, $(2) source, $(3) deadlock detection. A model passes only
# when the verifier ends within the time limit and reports no error.
define check
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(3) --output $(BUILD)/$(1).c $(2)
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -v 'states explored in' $(BUILD)/$(1).log | grep -A2 'error trace for' | sed 's/^/$(1): /'; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(1).log); \
	echo "$(1): $${states:-no summary}, $${seconds} s wall, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "$(1): did not finish within $(TIME_LIMIT) s"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$(1).log && [ $$status -eq 0 ] || { echo "$(1): FAIL"; exit 1; }; \
	echo "$(1): PASS"
endef

# MESSAGE MODEL
# A run ends in a state with nothing left to do, so deadlock is checked by
# the liveness property and not by the stuck-state check.
messages: | $(BUILD)
	sed $(if $(REPORT_PIPE),-e 's/^  REPORT_PIPE: [a-z]*;/  REPORT_PIPE: $(REPORT_PIPE);/') \
	    -e '' dcs_messages.m > $(BUILD)/dcs_messages.m
	$(call check,messages,$(BUILD)/dcs_messages.m,off)

# PIPELINE MODEL
pipeline: | $(BUILD)
	sed $(if $(FWD_DEPTH),-e 's/^  FWD_DEPTH: [0-9]*;/  FWD_DEPTH: $(FWD_DEPTH);/') \
	    $(if $(OLDEST_RULE),-e 's/^  OLDEST_RULE: [a-z]*;/  OLDEST_RULE: $(OLDEST_RULE);/') \
	    -e '' dcs_pipeline.m > $(BUILD)/dcs_pipeline.m
	$(call check,pipeline,$(BUILD)/dcs_pipeline.m,stuck)

# FAULTY DESIGNS
# Each variant must fail: a reported pointer taken from the search pointer,
# a window one entry below the derived minimum, and no oldest-entry rule.
faults: | $(BUILD)
	! $(MAKE) --no-print-directory messages REPORT_PIPE=false BUILD=$(BUILD)/search_pointer
	grep -q 'error(s) found' $(BUILD)/search_pointer/messages.log
	! $(MAKE) --no-print-directory pipeline FWD_DEPTH=1 BUILD=$(BUILD)/depth_1
	grep -q 'error(s) found' $(BUILD)/depth_1/pipeline.log
	! $(MAKE) --no-print-directory pipeline OLDEST_RULE=false BUILD=$(BUILD)/no_oldest_rule
	grep -q 'error(s) found' $(BUILD)/no_oldest_rule/pipeline.log
	@echo "faults: every variant fails as expected"

clean:
	rm -rf $(BUILD)
