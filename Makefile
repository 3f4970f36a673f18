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

# The netlist of the last layout stage that was built, or of the stage that EQ_FLOW_STAGE names, proved with scan
# held off.
EQ_FLOW_STAGE ?= $(lastword $(foreach stage,$(FLOW_FILES),$(if $(wildcard $(FLOW_DIR)/$(stage).odb),$(stage))))
eq-flow:
	@last=$(EQ_FLOW_STAGE); \
	if [ ! -f "$(FLOW_DIR)/$$last.odb" ]; then echo "eq-flow: no layout stage has been built"; exit 1; fi; \
	echo "eq-flow: the netlist of $$last"; \
	VIEW=netlist VIEW_DB=$(FLOW_DIR)/$$last.odb VIEW_DIR=$(FLOW_DIR) $(LAYOUT_CMD) -log $(FLOW_DIR)/$${last}_netlist.log scripts/views.tcl > /dev/null \
	  || { echo "eq-flow: the netlist of $$last was not written"; exit 1; }; \
	$(EQUIV_CMD) $(EQ_DIR)/flow $(FLOW_DIR)/$$last.v - SCAN=1 $(LANES_WORD) $(RTL)

# LAYOUT
# The stage rules, pictures, trial routes and the floorplan check are in the flow's own make include.
FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := $(SDC_FUNC)
FLOW_SDC_SHIFT := $(SDC_SHIFT)
include flow/stages.mk

# HAND-OFF VIEWS
# The views are taken from the final layout (final.odb, final.def, final.gds) and the extraction of the ECO stage,
# which fill does not change. The SDCs read the ECO stage's copy of its SPEF for their corner, whose capacitance is
# scaled as the sign-off and the timing views scale it.
VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DB = $(VIEWS_FLOW_DIR)/final.odb
VIEWS_SPEF ?= $(VIEWS_FLOW_DIR)/6_eco.spef
views_corner_spef = $(basename $(VIEWS_SPEF))_$(1).spef
VIEWS_DIR := $(BUILD)/views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_SOURCE_func := $(SDC_FUNC)
VIEW_SOURCE_shift := $(SDC_SHIFT)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).sdc))
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
# The timing models are written without the port drivers, which would otherwise be counted into every arc.
VIEW_SDC := $(VIEWS_RUN)/$(TOP)_func_no_drivers.sdc
# The standalone SDC takes its clock arrivals in the sign-off's own timer. The layout tool's timer puts the mean clock
# arrival up to 0.7 ps elsewhere, so the source SDC picks another register there and the delays move by up to 2.5 ps.
VIEW_SDC_TIMER := openroad -no_init -no_splash -exit
READBACK_LAYOUT := openroad -no_init -no_splash -exit
READBACK_TIMER := sta -no_init -no_splash -exit
# Sessions at once, each with the whole netlist and SPEF loaded (a few GB)
READBACK_JOBS ?= 4

.PHONY: views-check views-check-case views-check-sdc-case pin-map power-sources
views: $(VIEWS_DIR)/views.sum

$(VIEWS_DIR)/inputs.sum: FORCE | $(VIEWS_FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	@$(STAMP) $@ $(VIEWS_DB) $(VIEWS_FLOW_DIR)/final.def $(VIEWS_FLOW_DIR)/final.gds $(VIEWS_SPEF) \
	  $(foreach corner,$(VIEW_CORNERS),$(call views_corner_spef,$(corner))) scripts/views.tcl flow/extract.tcl \
	  scripts/views_sdc.tcl scripts/corner_libraries.tcl $(SDC_FUNC) $(SDC_SHIFT) "=$(LAYOUT_VERSION)"

# One session for each corner, since a session with several corners loaded writes the slow figures into all. Each
# writes the hand-off SPEF's copy for its corner, which its model is timed on.
$(VIEWS_DIR)/views.sum: $(VIEWS_DIR)/inputs.sum $(addprefix $(VIEWS_DIR)/,$(VIEW_SDCS))
	mkdir -p $(VIEWS_RUN)
	cp $(VIEWS_FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FUNC) > $(VIEW_SDC)
	VIEW=abstract VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS_DIR) $(LAYOUT_CMD) -log $(VIEWS_RUN)/abstract.log scripts/views.tcl > /dev/null
	for corner in $(VIEW_CORNERS); do \
	  VIEW=timing VIEW_CORNER=$$corner VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) \
	    $(LAYOUT_CMD) -log $(VIEWS_RUN)/timing_$$corner.log scripts/views.tcl > /dev/null; \
	done
	$(STAMP) $@ $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# The SDC of each mode and corner, standing alone: the source with every port delay resolved against the clock
# arrivals of this layout at that corner, on that corner's parasitics.
$(addprefix $(VIEWS_DIR)/,$(VIEW_SDCS)): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/inputs.sum
	@mkdir -p $(VIEWS_RUN)
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEW_SOURCE_SDC=$(VIEW_SOURCE_$(firstword $(subst _, ,$*))) VIEW_DEF=$(VIEWS_FLOW_DIR)/final.def \
	  VIEW_SPEF=$(call views_corner_spef,$(lastword $(subst _, ,$*))) VIEW_DIR=$(VIEWS_DIR) \
	  $(VIEW_SDC_TIMER) scripts/views_sdc.tcl > $(VIEWS_RUN)/sdc_$*.log 2>&1 \
	  || { tail -n 5 $(VIEWS_RUN)/sdc_$*.log; exit 1; }
	@grep '^ARRIVAL' $(VIEWS_RUN)/sdc_$*.log

# The views read back with the open tools, as the chip reads them: the abstract and each timing model around a
# wrapper of kit flops, and the netlist with the SPEF of each corner under that corner's standalone SDC, whose port
# paths must time as under the source SDC on the same SPEF.
views-check: $(VIEWS_DIR)/views.sum
	python3 scripts/views_check.py --views $(VIEWS_DIR) --log $(VIEWS_DIR)/readback.log \
	  --openroad "$(READBACK_LAYOUT)" --timer "$(READBACK_TIMER)" --jobs $(READBACK_JOBS) \
	  $(foreach mode,$(VIEW_MODES),--source $(mode)=$(VIEW_SOURCE_$(mode)))

# A copy of the abstract with a pin moved to the wrong edge, a signal pin on TopMetal2 and Metal2 left open must
# fail the abstract checks on exactly those three items.
views-check-case: $(VIEWS_DIR)/views.sum
	rm -rf $(VIEWS_DIR)/case && mkdir -p $(VIEWS_DIR)/case
	python3 scripts/views_check.py --plant $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/case/$(TOP).lef
	if python3 scripts/views_check.py --abstract-only --views $(VIEWS_DIR)/case --log $(VIEWS_DIR)/case/readback.log \
	  > /dev/null; then echo "views-check-case: the planted abstract passed"; exit 1; fi
	sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(VIEWS_DIR)/case/readback.log | sort | tr '\n' ' ' \
	  | grep -qx 'lef/chip_layers lef/obstruction/Metal2 lef/pins ' \
	  || { echo "views-check-case: expected exactly the three planted failures"; cat $(VIEWS_DIR)/case/readback.log; exit 1; }
	@echo "views-check-case: the abstract check fails on all three planted faults"

# Copies of the standalone SDC with a pixel output delay 50 ps off (func, slow), a sensor input delay left on the
# sign-off's helper (func, fast), a delay on a port that does not exist (shift, slow) and the output delays of hclk
# dropped (shift, fast) must fail on exactly the items that each fault reaches.
VIEWS_SDC_CASE_FAILURES := sdc/constrained/shift/fast sdc/ports/func/fast sdc/ports/func/slow sdc/ports/shift/fast \
  sdc/read/shift/slow sdc/text/func/fast
views-check-sdc-case: $(VIEWS_DIR)/views.sum
	rm -rf $(VIEWS_DIR)/sdc_case && mkdir -p $(VIEWS_DIR)/sdc_case
	python3 scripts/views_check.py --plant-sdc $(VIEWS_DIR) $(VIEWS_DIR)/sdc_case
	if python3 scripts/views_check.py --sdc-only --views $(VIEWS_DIR)/sdc_case --log $(VIEWS_DIR)/sdc_case/readback.log \
	  --openroad "$(READBACK_LAYOUT)" --timer "$(READBACK_TIMER)" --jobs $(READBACK_JOBS) \
	  $(foreach mode,$(VIEW_MODES),--source $(mode)=$(VIEW_SOURCE_$(mode))) > /dev/null; then \
	  echo "views-check-sdc-case: the planted SDC passed"; exit 1; fi
	sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(VIEWS_DIR)/sdc_case/readback.log | sort | tr '\n' ' ' \
	  | grep -qx '$(VIEWS_SDC_CASE_FAILURES) ' \
	  || { echo "views-check-sdc-case: expected exactly $(VIEWS_SDC_CASE_FAILURES)"; cat $(VIEWS_DIR)/sdc_case/readback.log; exit 1; }
	@echo "views-check-sdc-case: the SDC checks fail on all four planted faults"

# The pin table of the integration notes, from the routed layout.
pin-map: $(VIEWS_FLOW_DIR)/final.def
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_map.py $(VIEWS_FLOW_DIR)/final.def -o $(VIEWS_DIR)/pin_map.rst

# IR-drop feed points of the sign-off, where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
CHIP_STRAP_PITCH := 100
CHIP_STRAP_WIDTH := 10
CHIP_STRAP_OFFSET := 25
power-sources: $(FLOW_DIR)/final.def
	python3 scripts/power_sources.py --def $(FLOW_DIR)/final.def --config $(SIGNOFF_CONFIG) \
	  --pitch $(CHIP_STRAP_PITCH) --width $(CHIP_STRAP_WIDTH) --offset $(CHIP_STRAP_OFFSET)

# SIGN-OFF
SIGNOFF_DIR := $(BUILD)/signoff

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# Constraints and taps on the placed design.
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

# The feed points of the IR analysis are regenerated from the layout first; a rebuilt layout leaves them unchanged.
# The own checks follow the sign-off, and the views are read back.
signoff: flow views power-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$(TOP)
	$(MAKE) --no-print-directory checks abstract-check views-check lef-check picture spare-report

# START OF THE FROZEN ABSTRACT
# Release 1.2 keeps the outline and pins of release 1.1. The start of its frozen table is cut from ECO 1's final DEF
# of a build of tag v1.1, which must be given (make abstract-start ABSTRACT_SOURCE=.../eco1/layout/final.def).
ABSTRACT_START ?= signoff/$(TOP)_1_1_abstract.def
ABSTRACT_BUILD := release 1.1 (commit 6ff098d, tag v1.1), ECO 1's final DEF of make eco1
.PHONY: abstract-start abstract-check
abstract-start:
	@test -n "$(ABSTRACT_SOURCE)" || { echo "abstract-start: give ABSTRACT_SOURCE, the final DEF of ECO 1 at release 1.1"; exit 1; }
	python3 scripts/abstract_def.py $(ABSTRACT_SOURCE) -o $(ABSTRACT_START) --build "$(ABSTRACT_BUILD)"

# The sign-off's frozen table compares signal pins only. The supply pins, rows and fixed macros of the final layout
# are cut out in the same way and must equal the start, comment lines aside.
ABSTRACT_DEF ?= $(FLOW_DIR)/final.def
abstract-check: $(ABSTRACT_DEF)
	@mkdir -p $(CHECK_DIR)/abstract
	python3 scripts/abstract_def.py $< -o $(CHECK_DIR)/abstract/final_abstract.def --build "this layout"
	diff <(grep -v '^#' $(ABSTRACT_START)) <(grep -v '^#' $(CHECK_DIR)/abstract/final_abstract.def) > $(CHECK_DIR)/abstract/diff.txt \
	  || { head -n 20 $(CHECK_DIR)/abstract/diff.txt; echo "abstract-check: the layout's abstract differs from $(ABSTRACT_START)"; exit 1; }
	@echo "abstract-check: outline, rows, fixed macros and every pin, supply pins included, equal $(ABSTRACT_START)"

# LEF OF RELEASE 1.2
# The reference is the LEF that make signoff wrote in a clean checkout of commit b3e5e32 (tag v1.3), whose flow
# rebuilt release 1.2's layout N7 exactly (run S26). Its first line, the writer's comment, was replaced by one that
# names that build. The pins are compared as blocks, since the writer may put them in another order. A layout of its
# own has other wires and gates at its pins, so their antenna figures are listed where they differ, not compared.
# A copy of the LEF with one pin rectangle moved by 0.01 um must then fail on that pin alone.
LEF_REFERENCE := signoff/$(TOP)_1_2.lef
LEF_CANDIDATE ?= $(VIEWS_DIR)/$(TOP).lef
LEF_CASE_DIR := $(VIEWS_DIR)/lef_case
.PHONY: lef-check
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.sum

lef-check: $(LEF_REFERENCE) $(LEF_CANDIDATE)
	python3 scripts/lef_compare.py --antenna list $(LEF_REFERENCE) $(LEF_CANDIDATE)
	@mkdir -p $(LEF_CASE_DIR)
	@awk '/^[[:space:]]*PIN / { pin = $$2 } \
	  pin != "" && moved == "" && /^[[:space:]]*RECT / { $$2 = sprintf("%.3f", $$2 + 0.01); $$4 = sprintf("%.3f", $$4 + 0.01); moved = pin } \
	  { print } END { print moved > "$(LEF_CASE_DIR)/moved_pin.txt" }' $(LEF_CANDIDATE) > $(LEF_CASE_DIR)/$(TOP).lef
	@if python3 scripts/lef_compare.py --antenna list $(LEF_REFERENCE) $(LEF_CASE_DIR)/$(TOP).lef > $(LEF_CASE_DIR)/compare.log; then \
	  cat $(LEF_CASE_DIR)/compare.log; echo "lef-check: the planted case passed"; exit 1; fi
	@grep -qxF "lef_compare: pin $$(cat $(LEF_CASE_DIR)/moved_pin.txt) differs" $(LEF_CASE_DIR)/compare.log \
	  && grep -q 'FAIL, 1 differences' $(LEF_CASE_DIR)/compare.log \
	  || { cat $(LEF_CASE_DIR)/compare.log; echo "lef-check: expected exactly one difference, at pin $$(cat $(LEF_CASE_DIR)/moved_pin.txt)"; exit 1; }
	@echo "lef-check: the copy with one rectangle of pin $$(cat $(LEF_CASE_DIR)/moved_pin.txt) moved by 0.01 um fails, as it must"

# SIGN-OFF WITH THE EXTRA DRC RULES
# The kit's extra DRC rules, which the block's configuration leaves out at this size, run once in a whole run on the
# release's GDS. Its configuration is written from the block's own with only that line changed. It keeps the name
# pauillac_isp, so that the rows of signoff/pending and the figures of runs/signoff.csv apply as to the block's run.
# The configuration is written in the recipe, after power-sources, because that step rewrites the block's own.
EXTRA_RULES_CONFIG := $(SIGNOFF_DIR)/$(TOP)_extra_rules.toml
.PHONY: extra-rules-config signoff-extra-rules
extra-rules-config:
	@mkdir -p $(SIGNOFF_DIR)
	@test "$$(grep -cx 'extra_rules = false' $(SIGNOFF_CONFIG))" = 1 \
	  || { echo "extra-rules-config: $(SIGNOFF_CONFIG) needs exactly one line 'extra_rules = false'"; exit 1; }
	{ echo "# Written by make extra-rules-config from $(SIGNOFF_CONFIG), with the kit's extra DRC rules on"; \
	  echo 'name = "$(TOP)"'; sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } > $(EXTRA_RULES_CONFIG)
	signoff validate $(EXTRA_RULES_CONFIG)

signoff-extra-rules: flow power-sources
	$(MAKE) --no-print-directory extra-rules-config
	signoff run $(EXTRA_RULES_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$(TOP)_extra_rules

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/eq $(BUILD)/flow $(BUILD)/views $(BUILD)/signoff

# OWN CHECKS
include scripts/checks.mk

# SPARE CELLS
include scripts/spares.mk

# METAL-ONLY ECO STAGE
include eco/eco.mk

# POWER MEASUREMENTS
include scripts/power.mk
