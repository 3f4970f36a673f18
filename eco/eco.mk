ifndef LAYOUT_CMD
include tools/tools.mk
endif

# ECO 2
# CTRL bit 3 (HOLD_ON_ERROR), made in metal only on the routed database of release 1.2 from its spare cells.
BUILD ?= build
STAMP ?= scripts/stamp
ECO_DIR := $(BUILD)/eco2
ECO_DESIGN := designs/pauillac_isp_eco2.json
ECO_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco2-sources eco2-synth

# SOURCES
# The released RTL and bench are copied and patched. The copies are what the ECO's synthesis, bench and sign-off read.
eco2-sources: $(ECO_DIR)/sources.sum

$(ECO_DIR)/sources.in: FORCE
	@$(STAMP) $@ rtl tb $(ECO_PATCHES)

$(ECO_DIR)/sources.sum: $(ECO_DIR)/sources.in
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch; done
	$(STAMP) $@ $(ECO_DIR)/rtl $(ECO_DIR)/tb

# SYNTHESIS OF THE PATCHED RTL
# The sign-off proves the ECO's netlist against this one.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/pauillac_isp.v
eco2-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_DIR)/sources.sum FORCE
	@$(STAMP) $@ $(ECO_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) "=$(SYNTH_VERSION)"

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sum
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_CMD) $(ECO_SYNTH_DIR) $(SDC_FUNC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_NOTES) $(ECO_SYNTH_DIR)/synth.log || true
	@cat $(ECO_SYNTH_DIR)/cells.txt

# LAYOUT
# Three steps on the released routed database: the mapping onto spare cells (eco/eco2.tcl), the route of the changed
# nets alone with every other wire held (eco/route.tcl and eco/splice_routes.py), and the checks, extraction and
# views of the result (eco/eco2_finish.tcl).
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_DB := $(ECO_LAYOUT_DIR)/final.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/final.def
ECO_NETLIST := $(ECO_LAYOUT_DIR)/final.v
ECO_SPEF := $(ECO_LAYOUT_DIR)/final.spef
ECO_GDS := $(ECO_LAYOUT_DIR)/final.gds
ECO_MAP_DEF := $(ECO_LAYOUT_DIR)/1_map.def
ECO_NETS := $(ECO_LAYOUT_DIR)/changed_nets.txt
ECO_SCRATCH_DEF := $(ECO_LAYOUT_DIR)/route/scratch.def
ECO_ROUTED_DEF := $(ECO_LAYOUT_DIR)/2_route.def
# The highest layer that the changed nets may take. The masks above it, TopMetal1 and its via among them, are held
# by the ECO's frozen table. With Metal2 as the highest, the route left 213 violations; Metal3 routes clean.
ECO_TOP_LAYER := Metal3
.PHONY: eco2 eco2-layout eq-eco2 eq-eco2-base
eco2-layout: $(ECO_GDS) $(ECO_LAYOUT_DIR)/eco2.checked $(ECO_LAYOUT_DIR)/reports/eco2_sram_hold_before.txt

$(ECO_LAYOUT_DIR)/map.sum: FORCE | $(FINAL_DB)
	@$(STAMP) $@ eco/eco2.tcl flow/settings.tcl flow/report.tcl $(SDC_FUNC) $(FLOW_DIR)/final.odb $(FLOW_DIR)/6_eco.spef \
	  "=$(LAYOUT_VERSION)"

$(ECO_MAP_DEF): $(ECO_LAYOUT_DIR)/map.sum
	@mkdir -p $(ECO_LAYOUT_DIR)
	RESULTS_DIR=$(ECO_LAYOUT_DIR) FLOW_IN=$(FLOW_DIR)/final.odb ECO_SPEF=$(FLOW_DIR)/6_eco.spef SDC_FILE=$(SDC_FUNC) \
	  $(LAYOUT_CMD) -log $(ECO_LAYOUT_DIR)/eco2_map.log eco/eco2.tcl > /dev/null || { tail -n 20 $(ECO_LAYOUT_DIR)/eco2_map.log; exit 1; }
	@grep '^eco2:' $(ECO_LAYOUT_DIR)/eco2_map.log
$(ECO_NETS): $(ECO_MAP_DEF)

$(ECO_LAYOUT_DIR)/route.sum: $(ECO_MAP_DEF) FORCE
	@$(STAMP) $@ $(ECO_MAP_DEF) $(ECO_NETS) eco/route.tcl flow/settings.tcl flow/report.tcl "=$(ECO_TOP_LAYER)" \
	  "=$(LAYOUT_VERSION)"

$(ECO_SCRATCH_DEF): $(ECO_LAYOUT_DIR)/route.sum
	@mkdir -p $(dir $@)
	ECO_ROUTE_DEF=$(ECO_MAP_DEF) ECO_ROUTE_NETS=$(ECO_NETS) ECO_ROUTE_OUT=$@ ECO_ROUTE_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_ROUTE_REPORT=$(ECO_LAYOUT_DIR)/route/drc.rpt \
	  $(LAYOUT_CMD) -log $(ECO_LAYOUT_DIR)/route/route.log eco/route.tcl > /dev/null || { tail -n 20 $(ECO_LAYOUT_DIR)/route/route.log; exit 1; }

$(ECO_LAYOUT_DIR)/splice.sum: $(ECO_SCRATCH_DEF) FORCE
	@$(STAMP) $@ $(ECO_MAP_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) eco/splice_routes.py

$(ECO_ROUTED_DEF): $(ECO_LAYOUT_DIR)/splice.sum
	python3 eco/splice_routes.py $(ECO_MAP_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) $@

$(ECO_LAYOUT_DIR)/finish.sum: $(ECO_ROUTED_DEF) FORCE
	@$(STAMP) $@ $(ECO_ROUTED_DEF) $(ECO_NETS) eco/eco2_finish.tcl flow/settings.tcl flow/report.tcl $(SDC_FUNC) \
	  "=$(LAYOUT_VERSION)"

$(ECO_DB): $(ECO_LAYOUT_DIR)/finish.sum
	rm -f $(ECO_LAYOUT_DIR)/reports/eco2.figures
	RESULTS_DIR=$(ECO_LAYOUT_DIR) ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) ECO_CHANGED_NETS=$(ECO_NETS) SDC_FILE=$(SDC_FUNC) \
	  $(LAYOUT_CMD) -log $(ECO_LAYOUT_DIR)/eco2_finish.log eco/eco2_finish.tcl > /dev/null || { tail -n 20 $(ECO_LAYOUT_DIR)/eco2_finish.log; exit 1; }
	@test -f $@ || { echo "eco2: eco/eco2_finish.tcl wrote no $@"; exit 1; }
$(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF): $(ECO_DB)

$(ECO_LAYOUT_DIR)/eco2.checked: $(ECO_DB) flow/figures.awk
	@rm -f $@
	@test -f $(ECO_LAYOUT_DIR)/reports/eco2.figures || { echo "eco2: no figures in $(ECO_LAYOUT_DIR)/reports/eco2.figures"; exit 1; }
	awk -f flow/figures.awk $(ECO_LAYOUT_DIR)/reports/eco2_map.figures $(ECO_LAYOUT_DIR)/reports/eco2.figures
	@touch $@

# The splice's bad cases: a held net moved by one database unit and a changed net left unrouted, each refused.
.PHONY: eco2-cases
eco2-cases: $(ECO_SCRATCH_DEF)
	@mkdir -p $(ECO_DIR)/cases
	python3 eco/splice_cases.py eco/splice_routes.py $(ECO_MAP_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) $(ECO_DIR)/cases
	rm -f $(ECO_DIR)/cases/*.def

# Release 1.2's slack at the SRAM pins that the finish stage lists behind the changed nets.
$(ECO_LAYOUT_DIR)/reports/eco2_sram_hold_before.txt: $(ECO_DB) eco/sram_hold_before.tcl
	RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports/before ECO_SRAM_PINS=$(ECO_LAYOUT_DIR)/reports/eco2_sram_hold.txt \
	  ECO_SRAM_BEFORE=$@ SDC_FILE=$(SDC_FUNC) \
	  $(LAYOUT_CMD) -log $(ECO_LAYOUT_DIR)/sram_hold_before.log eco/sram_hold_before.tcl > /dev/null || { tail -n 20 $(ECO_LAYOUT_DIR)/sram_hold_before.log; exit 1; }
	@paste $(ECO_LAYOUT_DIR)/reports/eco2_sram_hold.txt $@ | awk -F'\t' 'NR > 1 { print "eco2: " $$1 " hold at the fast corner " $$5 " ns in 1.2, " $$2 " ns now" }'

$(ECO_LAYOUT_DIR)/gds.sum: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DEF) flow/gds.py

$(ECO_GDS): $(ECO_LAYOUT_DIR)/gds.sum
	$(GDS_CMD) -r flow/gds.py -rd def_file=$(ECO_DEF) -rd gds_file=$@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/gds.log

# EQUIVALENCE
# The ECO's layout netlist against the patched RTL, with scan held off.
eq-eco2: $(ECO_NETLIST) $(ECO_DIR)/sources.sum
	$(EQUIV_CMD) $(ECO_DIR)/eq $(ECO_NETLIST) - SCAN=1 $(ECO_RTL)

# The patched RTL's synthesis with HOLD_ON_ERROR tied to 0 against the released RTL: the patch changes nothing else.
eq-eco2-base: $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/eq_base
	python3 eco/tie_register.py $(ECO_SYNTH_NETLIST) $(ECO_DIR)/eq_base/tied.v --register u_ctrl.hold_on_error
	$(EQUIV_CMD) $(ECO_DIR)/eq_base/run $(ECO_DIR)/eq_base/tied.v - $(RTL)

eco2: eco2-synth eco2-layout

# HAND-OFF VIEWS OF RELEASE 1.3
# The views of the ECO layout, built as those of the released layout, into a folder of their own.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS = VIEWS_FLOW_DIR=$(ECO_LAYOUT_DIR) VIEWS_SPEF=$(ECO_SPEF) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_RUN=$(ECO_VIEWS_DIR)/run \
  VIEW_SDC=$(ECO_VIEWS_DIR)/run/$(TOP)_func_no_drivers.sdc
.PHONY: views-eco2 views-check-eco2 power-sources-eco2 signoff-eco2 checks-eco2 abstract-check-eco2 picture-eco2
views-eco2: $(ECO_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

views-check-eco2: views-eco2
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

# The ECO's LEF against the released layout's: the abstract that the chip holds does not change. The writer may put
# the pins in another order, so each pin is compared as a block. A copy with one supply rectangle moved by 0.01 um
# must fail.
.PHONY: lef-check-eco2
lef-check-eco2: views-eco2
	@test -f $(VIEWS_DIR)/$(TOP).lef || { echo "lef-check-eco2: no LEF of the released layout in $(VIEWS_DIR)"; exit 1; }
	python3 scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef
	@awk '!done && /RECT/ { $$NF = ""; $$(NF-1) = $$(NF-1) + 0.01; $$NF = ";"; done = 1 } { print }' \
	  $(ECO_VIEWS_DIR)/$(TOP).lef > $(ECO_VIEWS_DIR)/lef_case.lef
	@if python3 scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/lef_case.lef; then \
	  echo "lef-check-eco2: the planted case passed"; exit 1; fi
	@echo "lef-check-eco2: the planted case (one rectangle moved) fails, as it must"

# SIGN-OFF AND OWN CHECKS OF THE ECO
ECO_SIGNOFF_CONFIG := signoff/pauillac_isp_eco2.toml
power-sources-eco2: $(ECO_DEF)
	python3 scripts/power_sources.py --def $(ECO_DEF) --config $(ECO_SIGNOFF_CONFIG) \
	  --pitch $(CHIP_STRAP_PITCH) --width $(CHIP_STRAP_WIDTH) --offset $(CHIP_STRAP_OFFSET)

signoff-eco2: eco2 power-sources-eco2
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/pauillac_isp_eco2

.PHONY: signoff-function-eco2 early-eco2
signoff-function-eco2: eco2-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_DIR)/function_eco2

# Constraints and taps on the ECO's layout.
early-eco2: $(ECO_DEF) eco2-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(ECO_DEF) --out $(SIGNOFF_DIR)/early_eco2

checks-eco2: eco2
	$(MAKE) --no-print-directory checks CHECK_DB=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) CHECK_NETLIST=$(ECO_NETLIST) \
	  CHECK_CHAINS=$(FLOW_DIR)/reports/3_scan_chains.txt CHECK_DIR=$(ECO_DIR)/checks RTL="$(ECO_RTL)"

# The ECO keeps the abstract of release 1.1 that release 1.2 was laid out at.
abstract-check-eco2: $(ECO_DEF)
	$(MAKE) --no-print-directory abstract-check ABSTRACT_DEF=$(ECO_DEF) CHECK_DIR=$(ECO_DIR)/checks

# LAYOUT PICTURE
picture-eco2: $(ECO_LAYOUT_DIR)/layout.png

$(ECO_LAYOUT_DIR)/layout.png: $(ECO_DEF) scripts/layout_picture.py
	$(GDS_CMD) -r scripts/layout_picture.py -rd def_file=$< -rd png_file=$@ > $(ECO_LAYOUT_DIR)/layout_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/layout_picture.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/layout_picture.log
