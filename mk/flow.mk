# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export FLOW_HOME DONT_USE_CELLS

BANK := $(BUILD)/iowc_bank
TOP := $(BUILD)/iowc
FLOW_COMMON := flow/common/settings.tcl flow/common/procs.tcl
BANK_SETUP := $(FLOW_COMMON) flow/iowc_bank/setup.tcl constraints/iowc_bank/func.sdc
TOP_SETUP := $(FLOW_COMMON) flow/iowc/setup.tcl constraints/iowc/func.sdc

# Rewrite a stamp only when the hashes of its files or the values given change, so that
# a stage reruns on a change of content and never on a date alone
define fingerprint
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(1)) changed"; fi
endef

# Run one OpenROAD stage script for a level, with its log
# A stage fails on a constraint that matches nothing and on an unconstrained endpoint.
define openroad_stage
@echo "flow: $(1) $(2) started"
@mkdir -p $(BUILD)/$(1)/logs
@OUT_DIR=$(BUILD)/$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/$(1)/$(2).tcl \
	> $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
@! grep -E "\] (port|pin|instance|net|clock|cell|lib cell) '[^']*' not found|unconstrained endpoint" $(BUILD)/$(1)/logs/$(2).log
@echo "flow: $(1) $(2) done"
endef

.PHONY: flow-force
flow-force:

# Synthesize the bank
BANK_RTL := rtl/bank.f $(shell cat rtl/bank.f 2>/dev/null)
$(BANK)/stamps/synth: flow-force
	$(call fingerprint,$@,$(BANK_RTL) flow/common/synth.tcl flow/common/settings.tcl,$(DONT_USE_CELLS) $(ABC_AREA))

$(BANK)/synth/iowc_bank.v: $(BANK)/stamps/synth
	@echo "flow: iowc_bank synth started"
	@mkdir -p $(BANK)/logs
	@TMPDIR=/tmp DESIGN=iowc_bank OUT_DIR=$(BANK) FILE_LIST=rtl/bank.f $(YOSYS) -q -l $(BANK)/logs/synth.log \
		-c flow/common/synth.tcl > /dev/null || { tail -20 $(BANK)/logs/synth.log; exit 1; }
	@$(PYTHON) flow/cell_mix.py $(BANK)/reports/synth_stat.txt
	@echo "flow: iowc_bank synth done"

# Floorplan the bank and build its power grid
$(BANK)/stamps/floorplan: flow-force | $(BANK)/synth/iowc_bank.v
	$(call fingerprint,$@,$(BANK)/synth/iowc_bank.v $(BANK_SETUP) flow/iowc_bank/floorplan.tcl flow/iowc_bank/pdn.tcl)

$(BANK)/floorplan.odb: $(BANK)/stamps/floorplan
	$(call openroad_stage,iowc_bank,floorplan)

# Place the bank
$(BANK)/stamps/place: flow-force | $(BANK)/floorplan.odb
	$(call fingerprint,$@,$(BANK)/floorplan.odb $(BANK_SETUP) flow/iowc_bank/place.tcl)

$(BANK)/placed.odb: $(BANK)/stamps/place
	$(call openroad_stage,iowc_bank,place)
	@grep -A2 '^corner' $(BANK)/reports/placed.txt
	@$(PYTHON) flow/path_summary.py $(BANK)/reports/placed_paths.json

# Build the bank's clock tree
$(BANK)/stamps/cts: flow-force | $(BANK)/placed.odb
	$(call fingerprint,$@,$(BANK)/placed.odb $(BANK_SETUP) flow/iowc_bank/cts.tcl)

$(BANK)/cts.odb: $(BANK)/stamps/cts
	$(call openroad_stage,iowc_bank,cts)

# Draw the placed bank
$(BANK)/placed.png: $(BANK)/placed.odb flow/layout_image.py
	@OUT_DIR=$(BANK) $(OPENROAD) -no_init -no_splash -exit flow/common/write_def.tcl > $(BANK)/logs/def.log 2>&1
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd def_file=$(BANK)/placed.def -rd png_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(BANK)/logs/image.log 2>&1 || { tail $(BANK)/logs/image.log; exit 1; }
	@echo "flow: wrote $@"

# Write the bank's abstract for the top: one LEF and a timing view a corner, each corner in its own session
# from a copy of the constraints without drivers, which write_timing_model would count into every arc
BANK_ABSTRACT_SOURCE ?= placed
$(BANK)/views.sdc: constraints/iowc_bank/func.sdc
	@mkdir -p $(dir $@)
	@sed '/set_driving_cell/d' $< > $@

$(BANK)/stamps/abstract: flow-force | $(BANK)/$(BANK_ABSTRACT_SOURCE).odb $(BANK)/views.sdc
	$(call fingerprint,$@,$(BANK)/$(BANK_ABSTRACT_SOURCE).odb $(BANK)/views.sdc $(FLOW_COMMON) flow/iowc_bank/setup.tcl flow/iowc_bank/abstract.tcl,$(BANK_ABSTRACT_SOURCE))

$(BANK)/abstract/iowc_bank.lef: $(BANK)/stamps/abstract
	@echo "flow: iowc_bank abstract started"
	@mkdir -p $(BANK)/logs $(BANK)/abstract
	@for corner in slow typical fast; do \
		OUT_DIR=$(BANK) STAGE=$(BANK_ABSTRACT_SOURCE) CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
			-exit flow/iowc_bank/abstract.tcl > $(BANK)/logs/abstract_$$corner.log 2>&1 \
			|| { tail -20 $(BANK)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@echo "flow: iowc_bank abstract done"

# Synthesize the top, with the bank as a blackbox
TOP_RTL := rtl/top.f $(shell cat rtl/top.f 2>/dev/null) rtl/bank.f $(shell cat rtl/bank.f 2>/dev/null)
$(TOP)/stamps/synth: flow-force
	$(call fingerprint,$@,$(TOP_RTL) flow/common/synth.tcl flow/common/settings.tcl,$(DONT_USE_CELLS) $(ABC_AREA))

$(TOP)/synth/iowc.v: $(TOP)/stamps/synth
	@echo "flow: iowc synth started"
	@mkdir -p $(TOP)/logs
	@TMPDIR=/tmp DESIGN=iowc BLACKBOXES=iowc_bank BLACKBOX_LIST=rtl/bank.f OUT_DIR=$(TOP) FILE_LIST=rtl/top.f $(YOSYS) -q -l $(TOP)/logs/synth.log \
		-c flow/common/synth.tcl > /dev/null || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@$(PYTHON) flow/cell_mix.py $(TOP)/reports/synth_stat.txt
	@echo "flow: iowc synth done"

# Floorplan the top on the bank's abstract and build its power grid
$(TOP)/stamps/floorplan: flow-force | $(TOP)/synth/iowc.v $(BANK)/abstract/iowc_bank.lef
	$(call fingerprint,$@,$(TOP)/synth/iowc.v $(BANK)/abstract/iowc_bank.lef $(BANK)/abstract/iowc_bank_slow.lib $(BANK)/abstract/iowc_bank_typical.lib $(BANK)/abstract/iowc_bank_fast.lib $(TOP_SETUP) flow/iowc/floorplan.tcl flow/iowc/pdn.tcl)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,iowc,floorplan)

# Place the top
$(TOP)/stamps/place: flow-force | $(TOP)/floorplan.odb
	$(call fingerprint,$@,$(TOP)/floorplan.odb $(TOP_SETUP) flow/iowc/place.tcl)

$(TOP)/placed.odb: $(TOP)/stamps/place
	$(call openroad_stage,iowc,place)
	@grep -A2 '^corner' $(TOP)/reports/placed.txt
	@$(PYTHON) flow/path_summary.py $(TOP)/reports/placed_paths.json

# Hold the placed bank to its floorplan targets
.PHONY: iowc_bank-check
iowc_bank-check: $(BANK)/placed.odb
	@$(OPENROAD) -python -no_splash flow/check_floorplan.py --odb $(BANK)/placed.odb --setup flow/iowc_bank/setup.tcl

# Name the stages
.PHONY: iowc_bank-synth iowc_bank-floorplan iowc_bank-place iowc_bank-cts iowc_bank-image iowc_bank-abstract
iowc_bank-synth: $(BANK)/synth/iowc_bank.v
iowc_bank-floorplan: $(BANK)/floorplan.odb
iowc_bank-place: $(BANK)/placed.odb
iowc_bank-cts: $(BANK)/cts.odb
iowc_bank-image: $(BANK)/placed.png
iowc_bank-abstract: $(BANK)/abstract/iowc_bank.lef

.PHONY: iowc-synth iowc-floorplan iowc-place
iowc-synth: $(TOP)/synth/iowc.v
iowc-floorplan: $(TOP)/floorplan.odb
iowc-place: $(TOP)/placed.odb
