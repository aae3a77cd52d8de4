# IOWC build and checks

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8

include mk/flow.mk

.PHONY: all ci model test-model test-mem function-bank function-top early-bank early-top signoff

all: iowc_bank-place iowc-place

# Protocol models, run outside CI
model:
	$(MAKE) -C models BUILD=$(abspath $(BUILD))/models

# Reference model and memory wrapper tests
test-model:
	$(PYTHON) model/tests/test_model.py

test-mem:
	MEM_BUILD_DIR=$(abspath $(BUILD))/tests/mem tests/mem/run.sh

# Sign-off groups that need only the sources
# Mutants join a level's checks once its bench passes
BANK_FUNCTION_CHECKS ?= lock,design,bench,mutants
TOP_FUNCTION_CHECKS ?= lock,design,bench

function-bank:
	$(SIGNOFF) run signoff/iowc_bank.toml -j $(JOBS) --only $(BANK_FUNCTION_CHECKS) --out $(BUILD)/signoff/iowc_bank-function

function-top:
	$(SIGNOFF) run signoff/iowc.toml -j $(JOBS) --only $(TOP_FUNCTION_CHECKS) --out $(BUILD)/signoff/iowc-function

# Constraints and taps before routing
early-bank: iowc_bank-place
	$(SIGNOFF) run signoff/iowc_bank.toml -j $(JOBS) --early $(BANK)/placed.odb

early-top: iowc-synth iowc_bank-abstract
	$(SIGNOFF) run signoff/iowc.toml -j $(JOBS) --early $(TOP)/synth/iowc.v

# Checks of every landing
ci: test-model test-mem function-bank function-top iowc_bank-check early-bank early-top
