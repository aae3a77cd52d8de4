# Four-state reset checks and scan shift

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
IVERILOG ?= iverilog
VVP ?= vvp

STDCELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
RTL_CELL_MODELS := $(filter %_SEQ_RVT_TT_220101.v %_AO_RVT_TT_201020.v %_INVBUF_RVT_TT_201020.v,$(STDCELL_MODELS))
MACRO_MODELS := $(wildcard tb/macros/*.sv)
XCHECK_BANK_FILES ?= $(shell cat rtl/bank.f)
XCHECK_TOP_FILES ?= $(shell cat rtl/top.f)
XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck xcheck-bank xcheck-top scan-shift scan-shift-selftest

xcheck: xcheck-bank xcheck-top

# Compile one X-check bench and run it with idle payloads at 0, then at X
# Icarus prints a "sorry" line for every constant select in an always_comb, so those are left out
define xcheck_run
@command -v $(IVERILOG) > /dev/null && command -v $(VVP) > /dev/null || \
	{ echo "xcheck: $(IVERILOG) or $(VVP) not found"; echo "XCHECK FAIL"; exit 1; }
@test -n "$(RTL_CELL_MODELS)" || { echo "xcheck: no cell models under $(FLOW_HOME)"; echo "XCHECK FAIL"; exit 1; }
@mkdir -p $(XCHECK_DIR)
@echo "xcheck: $(1) compile"
@$(IVERILOG) -g2012 -Itb/xcheck $(XCHECK_DEFINES) -o $(XCHECK_DIR)/$(1).vvp -s $(2) tb/xcheck/$(2).sv \
	$(3) $(MACRO_MODELS) $(RTL_CELL_MODELS) > $(XCHECK_DIR)/$(1)_compile.log 2>&1 || \
	{ grep -v 'sorry: constant selects' $(XCHECK_DIR)/$(1)_compile.log | tail -20; \
	echo "xcheck: $(IVERILOG) failed on $(1)"; echo "XCHECK FAIL"; exit 1; }
@for payload in zero payload_x; do \
	echo "xcheck: $(1) run, idle payload $$payload"; \
	$(VVP) -n $(XCHECK_DIR)/$(1).vvp +$$payload > $(XCHECK_DIR)/$(1)_$$payload.log 2>&1; status=$$?; \
	grep -E '^(xcheck|XCHECK|  )' $(XCHECK_DIR)/$(1)_$$payload.log; \
	if [ $$status -ne 0 ]; then echo "xcheck: $(VVP) ended with status $$status"; echo "XCHECK FAIL"; exit 1; fi; \
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1)_$$payload.log && ! grep -q '^XCHECK FAIL' $(XCHECK_DIR)/$(1)_$$payload.log || exit 1; \
done
endef

xcheck-bank:
	$(call xcheck_run,bank,iowc_bank_xcheck_tb,$(XCHECK_BANK_FILES))

xcheck-top:
	$(call xcheck_run,top,iowc_xcheck_tb,$(XCHECK_TOP_FILES))

# Shift a pattern through every chain of a scan netlist
SCAN_NETLIST ?= $(BUILD)/iowc_bank/final/iowc_bank.v
SCAN_DEF ?= $(BUILD)/iowc_bank/final/iowc_bank.scandef
SCAN_TOP ?= iowc_bank
SCAN_CLOCK ?= clk
SCAN_DIR ?= $(BUILD)/scan_shift/$(SCAN_TOP)
SCAN_SIMULATOR ?= icarus
SCAN_JOBS ?= 2
# Hardened blocks on the chains, each as MODULE=NETLIST:SCANDEF
SCAN_BLOCKS ?=

scan-shift:
	@command -v $(PYTHON) > /dev/null || { echo "scan: $(PYTHON) not found"; echo "SCAN FAIL"; exit 1; }
	@$(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --scandef $(SCAN_DEF) --top $(SCAN_TOP) --clock $(SCAN_CLOCK) \
		--simulator $(SCAN_SIMULATOR) --jobs $(SCAN_JOBS) --iverilog $(IVERILOG) --vvp $(VVP) \
		--models $(STDCELL_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(MACRO_MODELS) \
		$(addprefix --block ,$(SCAN_BLOCKS)) --out $(SCAN_DIR)

# Check the harness itself: the sample must pass, and each broken stitch must fail
SAMPLE_DIR := $(BUILD)/scan_shift/sample

scan-shift-selftest:
	@command -v $(PYTHON) > /dev/null || { echo "scan: $(PYTHON) not found"; echo "SCAN FAIL"; exit 1; }
	@$(PYTHON) tests/scan/sample_chains.py --out $(SAMPLE_DIR)/good
	@$(MAKE) -f mk/xcheck.mk --no-print-directory scan-shift BUILD=$(BUILD) SCAN_TOP=scan_sample \
		SCAN_NETLIST=$(SAMPLE_DIR)/good/scan_sample.v SCAN_DEF=$(SAMPLE_DIR)/good/scan_sample.scandef \
		SCAN_DIR=$(SAMPLE_DIR)/good/run
	@for broken in skip invert; do \
		$(PYTHON) tests/scan/sample_chains.py --out $(SAMPLE_DIR)/$$broken --break $$broken || exit 1; \
		if $(MAKE) -f mk/xcheck.mk --no-print-directory scan-shift BUILD=$(BUILD) SCAN_TOP=scan_sample \
			SCAN_NETLIST=$(SAMPLE_DIR)/$$broken/scan_sample.v SCAN_DEF=$(SAMPLE_DIR)/$$broken/scan_sample.scandef \
			SCAN_DIR=$(SAMPLE_DIR)/$$broken/run; then \
			echo "scan: the broken stitch ($$broken) was not caught"; exit 1; \
		else \
			echo "scan: the broken stitch ($$broken) was caught"; \
		fi; \
	done
