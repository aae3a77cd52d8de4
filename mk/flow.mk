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
FLOW_COMMON := flow/common/settings.tcl flow/common/procs.tcl flow/common/scan.tcl
BANK_SETUP := $(FLOW_COMMON) flow/iowc_bank/setup.tcl constraints/iowc_bank/func.sdc
TOP_SETUP := $(FLOW_COMMON) flow/iowc/setup.tcl constraints/iowc/func.sdc flow/iowc/implementation.sdc

# Rewrite a stamp only when the hashes of its files or the values given change, so that
# a stage reruns on a change of content and never on a date alone
define fingerprint
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(1)) changed"; fi
endef

# Fill both levels from their ECOs
# The top's ECO routes the whole top again. Give TOP_FINAL_SOURCE=routed for a quicker look at the top.
BANK_FINAL_SOURCE ?= eco_swap
TOP_FINAL_SOURCE ?= eco_swap

# Run one OpenROAD stage script for a level, with its log; common stages read the level's setup
# A stage fails on a constraint that matches nothing and on an unconstrained endpoint.
define openroad_stage
@echo "flow: $(1) $(2) started"
@mkdir -p $(BUILD)/$(1)/logs
@OUT_DIR=$(BUILD)/$(1) LEVEL=$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	$(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl) \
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

# Route the bank
$(BANK)/stamps/route: flow-force | $(BANK)/cts.odb
	$(call fingerprint,$@,$(BANK)/cts.odb $(BANK_SETUP) flow/common/route.tcl)

$(BANK)/repaired.odb: $(BANK)/stamps/route
	$(call openroad_stage,iowc_bank,route)

# Route the bank in detail
$(BANK)/stamps/detail: flow-force | $(BANK)/repaired.odb
	$(call fingerprint,$@,$(BANK)/repaired.odb $(BANK_SETUP) flow/common/detail.tcl)

$(BANK)/routed.odb: $(BANK)/stamps/detail
	$(call openroad_stage,iowc_bank,detail)

# Repair the bank's last misses on its extracted wires in every mode, and route it again
$(BANK)/stamps/eco: flow-force | $(BANK)/routed.odb
	$(call fingerprint,$@,$(BANK)/routed.odb $(BANK_SETUP) $(wildcard constraints/iowc_bank/*.sdc) flow/common/eco.tcl)

$(BANK)/eco_placed.odb: $(BANK)/stamps/eco
	$(call openroad_stage,iowc_bank,eco)

$(BANK)/stamps/eco_route: flow-force | $(BANK)/eco_placed.odb
	$(call fingerprint,$@,$(BANK)/eco_placed.odb $(BANK_SETUP) flow/common/eco_route.tcl)

$(BANK)/eco.odb: $(BANK)/stamps/eco_route
	$(call openroad_stage,iowc_bank,eco_route)

# Swap the flavour of the cells on the last paths that miss, on the routed wires
$(BANK)/stamps/eco_swap: flow-force | $(BANK)/eco.odb
	$(call fingerprint,$@,$(BANK)/eco.odb $(BANK)/eco/eco.spef $(BANK_SETUP) flow/common/eco_swap.tcl)

$(BANK)/eco_swap.odb: $(BANK)/stamps/eco_swap
	$(call openroad_stage,iowc_bank,eco_swap)

# Fill the bank and write its database, netlist, parasitics and scan chains
$(BANK)/stamps/final: flow-force | $(BANK)/$(BANK_FINAL_SOURCE).odb
	$(call fingerprint,$@,$(BANK)/$(BANK_FINAL_SOURCE).odb $(BANK_SETUP) flow/common/final.tcl,$(BANK_FINAL_SOURCE))

$(BANK)/final/iowc_bank.odb: export FINAL_SOURCE = $(BANK_FINAL_SOURCE)
$(BANK)/final/iowc_bank.odb: $(BANK)/stamps/final
	$(call openroad_stage,iowc_bank,final)

# Stream the bank to GDS with the kit's cell layouts; the memories have only their LEF
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(ASAP7)/lef/$(memory).lef)
KIT_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

define stream_gds
@echo "flow: $(1) gds started"
@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	--output $(BUILD)/$(1)/final/klayout.lyt --lef-files $(KIT_LEFS) $(2) --reference-dir $(BUILD)/$(1)/final \
	> $(BUILD)/$(1)/logs/gds.log 2>&1
@GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final/$(1).def \
	-rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/final/$(1).gds \
	-rd tech_file=$(BUILD)/$(1)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	>> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
@echo "flow: $(1) gds done"
endef

$(BANK)/final/iowc_bank.gds: $(BANK)/final/iowc_bank.odb
	$(call stream_gds,iowc_bank)

# Draw the placed bank
$(BANK)/placed.png: $(BANK)/placed.odb flow/layout_image.py
	@OUT_DIR=$(BANK) $(OPENROAD) -no_init -no_splash -exit flow/common/write_def.tcl > $(BANK)/logs/def.log 2>&1
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd def_file=$(BANK)/placed.def -rd png_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(BANK)/logs/image.log 2>&1 || { tail $(BANK)/logs/image.log; exit 1; }
	@echo "flow: wrote $@"

# Draw the placed top
$(TOP)/placed.png: $(TOP)/placed.odb flow/layout_image.py
	@OUT_DIR=$(TOP) $(OPENROAD) -no_init -no_splash -exit flow/common/write_def.tcl > $(TOP)/logs/def.log 2>&1
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd def_file=$(TOP)/placed.def -rd png_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 -rd blocks=$(abspath $(BANK)/abstract/iowc_bank.lef) > $(TOP)/logs/image.log 2>&1 \
		|| { tail $(TOP)/logs/image.log; exit 1; }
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

# Build the top's clock tree
$(TOP)/stamps/cts: flow-force | $(TOP)/placed.odb
	$(call fingerprint,$@,$(TOP)/placed.odb $(TOP_SETUP) flow/iowc/cts.tcl)

$(TOP)/cts.odb: $(TOP)/stamps/cts
	$(call openroad_stage,iowc,cts)

# Route the top
$(TOP)/stamps/route: flow-force | $(TOP)/cts.odb
	$(call fingerprint,$@,$(TOP)/cts.odb $(TOP_SETUP) flow/common/route.tcl)

$(TOP)/repaired.odb: $(TOP)/stamps/route
	$(call openroad_stage,iowc,route)

# Route the top in detail
$(TOP)/stamps/detail: flow-force | $(TOP)/repaired.odb
	$(call fingerprint,$@,$(TOP)/repaired.odb $(TOP_SETUP) flow/common/detail.tcl)

$(TOP)/routed.odb: $(TOP)/stamps/detail
	$(call openroad_stage,iowc,detail)

# Repair the top's last misses on its extracted wires in every mode, and route it again
$(TOP)/stamps/eco: flow-force | $(TOP)/routed.odb
	$(call fingerprint,$@,$(TOP)/routed.odb $(TOP_SETUP) $(wildcard constraints/iowc/*.sdc) flow/common/eco.tcl)

$(TOP)/eco_placed.odb: $(TOP)/stamps/eco
	$(call openroad_stage,iowc,eco)

$(TOP)/stamps/eco_route: flow-force | $(TOP)/eco_placed.odb
	$(call fingerprint,$@,$(TOP)/eco_placed.odb $(TOP_SETUP) flow/common/eco_route.tcl)

$(TOP)/eco.odb: $(TOP)/stamps/eco_route
	$(call openroad_stage,iowc,eco_route)

# Swap the flavour of the cells on the last paths that miss, on the routed wires
$(TOP)/stamps/eco_swap: flow-force | $(TOP)/eco.odb
	$(call fingerprint,$@,$(TOP)/eco.odb $(TOP)/eco/eco.spef $(TOP_SETUP) flow/common/eco_swap.tcl)

$(TOP)/eco_swap.odb: $(TOP)/stamps/eco_swap
	$(call openroad_stage,iowc,eco_swap)

# Fill the top and write its database, netlist, parasitics and scan chains
$(TOP)/stamps/final: flow-force | $(TOP)/$(TOP_FINAL_SOURCE).odb
	$(call fingerprint,$@,$(TOP)/$(TOP_FINAL_SOURCE).odb $(TOP_SETUP) flow/common/final.tcl,$(TOP_FINAL_SOURCE))

$(TOP)/final/iowc.odb: export FINAL_SOURCE = $(TOP_FINAL_SOURCE)
$(TOP)/final/iowc.odb: $(TOP)/stamps/final
	$(call openroad_stage,iowc,final)

# Stream the top with the bank's own layout
$(TOP)/final/iowc.gds: $(TOP)/final/iowc.odb $(BANK)/final/iowc_bank.gds
	$(call stream_gds,iowc,$(BANK)/abstract/iowc_bank.lef,$(BANK)/final/iowc_bank.gds)

# Hold the placed bank to its floorplan targets
.PHONY: iowc_bank-check
iowc_bank-check: $(BANK)/placed.odb
	@$(OPENROAD) -python -no_splash flow/check_floorplan.py --odb $(BANK)/placed.odb --setup flow/iowc_bank/setup.tcl

# Name the stages
.PHONY: iowc_bank-synth iowc_bank-floorplan iowc_bank-place iowc_bank-cts iowc_bank-route iowc_bank-eco iowc_bank-final iowc_bank-gds iowc_bank-image iowc_bank-abstract
iowc_bank-synth: $(BANK)/synth/iowc_bank.v
iowc_bank-floorplan: $(BANK)/floorplan.odb
iowc_bank-place: $(BANK)/placed.odb
iowc_bank-cts: $(BANK)/cts.odb
iowc_bank-route: $(BANK)/routed.odb
iowc_bank-eco: $(BANK)/eco_swap.odb
iowc_bank-final: $(BANK)/final/iowc_bank.odb
iowc_bank-gds: $(BANK)/final/iowc_bank.gds
iowc_bank-image: $(BANK)/placed.png
iowc_bank-abstract: $(BANK)/abstract/iowc_bank.lef

.PHONY: iowc-synth iowc-floorplan iowc-place iowc-cts iowc-route iowc-eco iowc-final iowc-gds iowc-image
iowc-synth: $(TOP)/synth/iowc.v
iowc-floorplan: $(TOP)/floorplan.odb
iowc-place: $(TOP)/placed.odb
iowc-cts: $(TOP)/cts.odb
iowc-route: $(TOP)/routed.odb
iowc-eco: $(TOP)/eco_swap.odb
iowc-final: $(TOP)/final/iowc.odb
iowc-gds: $(TOP)/final/iowc.gds
iowc-image: $(TOP)/placed.png
