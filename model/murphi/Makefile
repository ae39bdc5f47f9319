MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
BUILD_DIR ?= $(MODEL_DIR)../../build/model
THREADS ?= 4
LIMIT ?= 300

RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck
CC_MODEL := cc -O2 -mcx16

.PHONY: all clean
.SECONDARY:

all: $(BUILD_DIR)/messages.log $(BUILD_DIR)/pipeline.log

$(BUILD_DIR)/%.c: $(MODEL_DIR)%.m
	mkdir -p $(BUILD_DIR)
	$(RUMUR) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC_MODEL) -o $@ $< -lpthread

# The verifier exits non-zero on an error. A run cut by the time limit fails too.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep "states, .* rules fired" $@

clean:
	rm -rf $(BUILD_DIR)
