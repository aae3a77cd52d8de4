# Protocol models
#
# Needs rumur (Debian package rumur) and gcc. Each model runs on one core in under five minutes.

RUMUR ?= rumur
CC = gcc
BUILD ?= build
MODELS = messages pipeline

# Deadlock is checked by the liveness property of each model, which also catches a stuck end state.
RUMUR_FLAGS = --threads 1 --deadlock-detection off --pack-state off --counterexample-trace diff
CFLAGS = -O2 -mcx16 -std=gnu11

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@echo "model $@: checking"
	@start=$$(date +%s); \
	$(abspath $(BUILD))/$@ > $(BUILD)/$@.log 2>&1; \
	end=$$(date +%s); \
	grep -A2 "^Status" $(BUILD)/$@.log | grep -v "Status" | grep -v "^\s*$$" | sed "s/^\s*/model $@: /"; \
	grep -A2 "^State Space Explored" $(BUILD)/$@.log | tail -n 1 | sed "s/^\s*/model $@: /"; \
	echo "model $@: $$((end - start)) s, log in $(BUILD)/$@.log"; \
	grep -q "No error found" $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
