include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# SETTINGS
BUILD ?= build
TOP := pauillac_isp
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SDC_FUNC := constraints/pauillac_isp_func.sdc
SDC_SHIFT := constraints/pauillac_isp_shift.sdc
SIGNOFF_CONFIG := signoff/pauillac_isp.toml
SIGNOFF_THREADS := 2
# A stamp is rewritten only when the content of its inputs changes, and the step behind it depends on the stamp alone.
STAMP := scripts/stamp
# LANES is taken from the RTL unless given here (make synth LANES=12).
LANES ?=
LANES_WORD := $(if $(LANES),LANES=$(LANES))

.PHONY: all rtl lint synth eq eq-flow flow print-flow-stages views signoff signoff-function early check-floorplan ci clean FORCE
all: synth

# RTL CHECKS
KIT_CELLS := scripts/kit_cells.sv
rtl:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module $(TOP) $(if $(LANES),-G$(LANES_WORD)) scripts/lint.vlt $(KIT_CELLS) $(RTL) 2>&1 | tee $(BUILD)/lint/rtl.log

lint: rtl
	$(SYNTH_LINT_CMD) --ours $(KIT_CELLS) --empty-blackboxes $(if $(LANES),-G $(LANES_WORD)) $(RTL) 2>&1 | tee $(BUILD)/lint/synthesis.log

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sum: FORCE
	@$(STAMP) $@ $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) "=$(SYNTH_VERSION)" "=$(LANES_WORD)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) $(SYNTH_DIR) $(SDC_FUNC) $(LANES_WORD) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.txt

# EQUIVALENCE
EQ_DIR := $(BUILD)/eq
eq: $(EQ_DIR)/synth.pass

$(EQ_DIR)/synth.sum: FORCE | $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/ladder.txt $(RTL) $(EQUIV_SCRIPT) "=$(EQUIV_VERSION)" "=$(LANES_WORD)"

$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sum
	rm -f $@
	$(EQUIV_CMD) $(EQ_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(LANES_WORD) $(RTL)
	cp $< $@

# The netlist of the last layout stage that was built, proved with scan held off.
eq-flow:
	@last=""; for stage in $(FLOW_FILES); do if [ -f $(FLOW_DIR)/$$stage.odb ]; then last=$$stage; fi; done; \
	if [ -z "$$last" ]; then echo "eq-flow: no layout stage has been built"; exit 1; fi; \
	echo "eq-flow: the netlist of $$last"; \
	VIEW=netlist VIEW_DB=$(FLOW_DIR)/$$last.odb VIEW_DIR=$(FLOW_DIR) $(LAYOUT_CMD) -log $(FLOW_DIR)/$${last}_netlist.log scripts/views.tcl > /dev/null; \
	$(EQUIV_CMD) $(EQ_DIR)/flow $(FLOW_DIR)/$$last.v - SCAN=1 $(LANES_WORD) $(RTL)

# LAYOUT
# Each stage is flow/STAGE.tcl, run from the project root. It loads the previous stage's database from RESULTS_DIR and
# saves its own there as N_STAGE.odb and .def. Its stamp holds the script, the flow files that it names, the
# constraints and the previous stage's database.
FLOW_DIR := $(BUILD)/flow
FLOW_STAGES := floorplan pdn scan place cts route
FLOW_ENV = RESULTS_DIR=$(FLOW_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT)
flow_named = $(wildcard $(addprefix flow/,$(sort $(shell grep -o '[A-Za-z0-9_]*\.tcl' flow/$(1).tcl 2>/dev/null))))

flow: $(lastword $(FLOW_STAGES))

print-flow-stages:
	@echo $(join $(addsuffix :,$(FLOW_STAGES)),$(FLOW_FILES))

define flow_stage
FLOW_FILES += $(2)
$(1): $(FLOW_DIR)/$(2).odb

$(FLOW_DIR)/$(2).sum: FORCE | $(if $(3),$(FLOW_DIR)/$(3).odb,$(SYNTH_NETLIST))
	@test -f flow/$(1).tcl || { echo "$(1): flow/$(1).tcl is not written"; exit 1; }
	@$(STAMP) $$@ $$(sort flow/$(1).tcl flow/settings.tcl $$(call flow_named,$(1))) $(SDC_FUNC) $(SDC_SHIFT) \
	  $(if $(3),$(FLOW_DIR)/$(3).odb,$(SYNTH_NETLIST)) "=$(LAYOUT_VERSION)"

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).sum
	$(FLOW_ENV) $(LAYOUT_CMD) -log $(FLOW_DIR)/$(2).log flow/$(1).tcl > /dev/null || { tail -n 40 $(FLOW_DIR)/$(2).log; exit 1; }
	@test -f $$@ || { echo "$(1): flow/$(1).tcl wrote no $$@"; exit 1; }
endef
$(eval $(call flow_stage,floorplan,1_floorplan,))
$(eval $(call flow_stage,pdn,2_pdn,1_floorplan))
$(eval $(call flow_stage,scan,3_scan,2_pdn))
$(eval $(call flow_stage,place,4_place,3_scan))
$(eval $(call flow_stage,cts,5_cts,4_place))
$(eval $(call flow_stage,route,6_route,5_cts))
.PHONY: $(FLOW_STAGES)
PLACED_DEF := $(FLOW_DIR)/4_place.def
FINAL_DB := $(FLOW_DIR)/$(lastword $(FLOW_FILES)).odb

# HAND-OFF VIEWS
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow fast

views: $(VIEWS_DIR)/views.sum

$(VIEWS_DIR)/inputs.sum: FORCE | $(FINAL_DB)
	@$(STAMP) $@ $(FINAL_DB) scripts/views.tcl $(SDC_FUNC) "=$(LAYOUT_VERSION)"

# One session for each corner and view, since a session with several corners loaded writes the slow figures into all.
$(VIEWS_DIR)/views.sum: $(VIEWS_DIR)/inputs.sum
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(SDC_FUNC) $(VIEWS_DIR)/$(TOP).sdc
	VIEW=abstract VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS_DIR) $(LAYOUT_CMD) -log $(VIEWS_DIR)/abstract.log scripts/views.tcl > /dev/null
	for corner in $(VIEW_CORNERS); do \
	  VIEW=timing VIEW_CORNER=$$corner VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS_DIR) VIEW_SDC=$(SDC_FUNC) \
	    $(LAYOUT_CMD) -log $(VIEWS_DIR)/timing_$$corner.log scripts/views.tcl > /dev/null; \
	done
	$(STAMP) $@ $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

# SIGN-OFF
SIGNOFF_DIR := $(BUILD)/signoff

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/function

# Constraints and taps on the placed design, or on the synthesized netlist before placement.
early: $(SYNTH_NETLIST)
	@target=$(SYNTH_NETLIST); if [ -f $(PLACED_DEF) ]; then target=$(PLACED_DEF); fi; \
	echo "early: $$target"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $$target --out $(SIGNOFF_DIR)/early

signoff: flow views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$(TOP)

# The placed design and the flow's settings against the floorplan and scan targets.
check-floorplan:
	@test -f $(PLACED_DEF) || { echo "check-floorplan: the design has not been placed"; exit 1; }
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/eq $(BUILD)/flow $(BUILD)/views $(BUILD)/signoff
