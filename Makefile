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
SIGNOFF_THREADS := 8
# A stamp is rewritten only when the content of its inputs changes, and the step behind it depends on the stamp alone.
STAMP := scripts/stamp
# LANES is taken from the RTL unless given here (make synth LANES=12).
LANES ?=
LANES_WORD := $(if $(LANES),LANES=$(LANES))

.PHONY: all rtl lint synth eq eq-flow views signoff signoff-function early ci clean FORCE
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
	@$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log || true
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
# The stage rules, pictures, trial routes and the floorplan check are in the flow's own make include.
FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := $(SDC_FUNC)
FLOW_SDC_SHIFT := $(SDC_SHIFT)
include flow/stages.mk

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# Constraints and taps on the placed design.
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

signoff: flow views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$(TOP)
	$(MAKE) --no-print-directory checks

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/eq $(BUILD)/flow $(BUILD)/views $(BUILD)/signoff

# OWN CHECKS
include scripts/checks.mk
