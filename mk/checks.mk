# Checks beside sign-off

# The targets build nothing, so a missing input fails the check rather than starting the flow.
CHECKS_OUT ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_THREADS ?= 2
STA ?= sta
CHECK_BANK_ODB ?= $(BUILD)/iowc_bank/final/iowc_bank.odb
CHECK_TOP_ODB ?= $(BUILD)/iowc/final/iowc.odb
CHECK_BANK_SCANDEF ?= $(BUILD)/iowc_bank/final/iowc_bank.scandef
CHECK_TOP_SCANDEF ?= $(BUILD)/iowc/final/iowc.scandef
CHECK_BANK_CELLS ?= $(BUILD)/iowc_bank/final/iowc_bank.v
CHECK_TOP_CELLS ?= $(BUILD)/iowc/final/iowc.v
CHECK_BANK_NETLIST ?= $(SIGNOFF_OUT)/iowc_bank/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/iowc/layout/final.v
CHECK_BANK_CONFIG ?= signoff/iowc_bank.toml
CHECK_TOP_CONFIG ?= signoff/iowc.toml

# Corners of the flow's settings, each with the name of sign-off's parasitics for it
FLAT_CORNERS ?= slow fast
FLAT_SPEF_slow ?= SS
FLAT_SPEF_fast ?= FF
FLAT_MODES ?= func shift capture mbist
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(mode)-$(corner)))

.PHONY: checks check-cells check-channels check-utilization check-flat-timing check-ir-sum check-scan

checks: check-cells check-channels check-utilization check-flat-timing check-ir-sum check-scan

# Count placed cells and the SLVT share
check-cells:
	@$(OPENROAD) -python -no_splash flow/checks/cells.py --bank $(CHECK_BANK_ODB) --top $(CHECK_TOP_ODB)

# Measure the channels around the banks
check-channels:
	@$(OPENROAD) -python -no_splash flow/checks/channels.py --odb $(CHECK_TOP_ODB)

# Hold the routed bank to its utilization and outline grid
check-utilization:
	@$(OPENROAD) -python -no_splash flow/checks/utilization.py --odb $(CHECK_BANK_ODB) --setup flow/iowc_bank/setup.tcl

# Time both levels flat in one session for each mode and corner
# Sessions are independent targets, so that make -j runs them side by side.
check-flat-timing: $(FLAT_RUNS)

.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@echo "flat timing: $* started, log $(CHECKS_OUT)/flat_timing/$*.log"
	@TOP_NETLIST=$(CHECK_TOP_NETLIST) BANK_NETLIST=$(CHECK_BANK_NETLIST) \
		TOP_SPEF=$(SIGNOFF_OUT)/iowc/parasitics/$(FLAT_SPEF_$(word 2,$(subst -, ,$*))).spef \
		BANK_SPEF=$(SIGNOFF_OUT)/iowc_bank/parasitics/$(FLAT_SPEF_$(word 2,$(subst -, ,$*))).spef \
		MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		$(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/checks/flat_timing.tcl > $(CHECKS_OUT)/flat_timing/$*.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|flat_timing:)|passed, ' $(CHECKS_OUT)/flat_timing/$*.log \
		|| echo "FAIL flat timing: $* stopped, see $(CHECKS_OUT)/flat_timing/$*.log"; exit $$status

# Add the static IR drop of both levels in both scenarios
check-ir-sum:
	@OPENROAD=$(OPENROAD) THREADS=$(CHECK_THREADS) $(PYTHON) flow/checks/ir_sum.py --bank-odb $(CHECK_BANK_ODB) --top-odb $(CHECK_TOP_ODB) \
		--bank-signoff $(SIGNOFF_OUT)/iowc_bank --top-signoff $(SIGNOFF_OUT)/iowc \
		--bank-config $(CHECK_BANK_CONFIG) --top-config $(CHECK_TOP_CONFIG) --work $(CHECKS_OUT)/ir

# Check the scan chains' count, balance and lockup latches
check-scan:
	@$(PYTHON) flow/checks/scan_balance.py --top $(CHECK_TOP_SCANDEF) --bank $(CHECK_BANK_SCANDEF) \
		--top-cells $(CHECK_TOP_CELLS) --bank-cells $(CHECK_BANK_CELLS)
