SHELL := /bin/bash
BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

MODELS := maint_messages partition_pipeline

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errors, crashes or runs out of time fails the target.
$(MODELS): %: $(BUILD)/%
	set -o pipefail; timeout $(LIMIT) $(BUILD)/$@ 2>&1 | tee $(BUILD)/$@.log | grep -v "^	 "
	grep -q "No error found" $(BUILD)/$@.log

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
