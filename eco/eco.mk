ifndef LAYOUT_CMD
include tools/tools.mk
endif

# ECO 1
# ERROR bit 5 (input line below the minimum width), made on the routed database of release 1.0.
BUILD ?= build
STAMP ?= scripts/stamp
ECO_DIR := $(BUILD)/eco1
ECO_DESIGN := designs/pauillac_isp_eco1.json
ECO_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco1-sources

# SOURCES
# The released RTL and bench are copied and patched. The copies are what the ECO's synthesis, bench and sign-off read.
eco1-sources: $(ECO_DIR)/sources.sum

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
.PHONY: eco1 eco1-synth eco1-layout eq-eco1 signoff-eco1 checks-eco1 power-sources-eco1
eco1-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_DIR)/sources.sum FORCE
	@$(STAMP) $@ $(ECO_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) "=$(SYNTH_VERSION)"

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sum
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_CMD) $(ECO_SYNTH_DIR) $(SDC_FUNC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_NOTES) $(ECO_SYNTH_DIR)/synth.log || true
	@cat $(ECO_SYNTH_DIR)/cells.txt

# LAYOUT
# The ECO script opens the released routed database with the extraction of its ECO stage and the chain report of
# its scan stage, and writes final.odb, .def, .v and .spef of the ECO beside its figures.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_DB := $(ECO_LAYOUT_DIR)/final.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/final.def
ECO_NETLIST := $(ECO_LAYOUT_DIR)/final.v
ECO_SPEF := $(ECO_LAYOUT_DIR)/final.spef
ECO_GDS := $(ECO_LAYOUT_DIR)/final.gds
ECO_CHAINS := $(ECO_LAYOUT_DIR)/reports/eco1_scan_chains.txt
ECO_ENV = RESULTS_DIR=$(ECO_LAYOUT_DIR) FLOW_IN=$(FLOW_DIR)/final.odb FLOW_OUT=$(ECO_DB) ECO_SPEF=$(FLOW_DIR)/6_eco.spef \
  ECO_CHAINS=$(FLOW_DIR)/reports/3_scan_chains.txt SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT)
eco1-layout: $(ECO_GDS) $(ECO_LAYOUT_DIR)/eco1.checked

$(ECO_LAYOUT_DIR)/inputs.sum: FORCE | $(FINAL_DB)
	@$(STAMP) $@ eco/eco1.tcl flow/settings.tcl flow/report.tcl $(SDC_FUNC) $(FLOW_DIR)/final.odb $(FLOW_DIR)/6_eco.spef \
	  $(FLOW_DIR)/reports/3_scan_chains.txt "=$(LAYOUT_VERSION)"

$(ECO_DB): $(ECO_LAYOUT_DIR)/inputs.sum
	@mkdir -p $(ECO_LAYOUT_DIR)
	rm -f $(ECO_LAYOUT_DIR)/reports/eco1.figures
	$(ECO_ENV) $(LAYOUT_CMD) -log $(ECO_LAYOUT_DIR)/eco1.log eco/eco1.tcl > /dev/null || { tail -n 40 $(ECO_LAYOUT_DIR)/eco1.log; exit 1; }
	@test -f $@ || { echo "eco1: eco/eco1.tcl wrote no $@"; exit 1; }
$(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_CHAINS): $(ECO_DB)

$(ECO_LAYOUT_DIR)/eco1.checked: $(ECO_DB) flow/figures.awk
	@test -f $(ECO_LAYOUT_DIR)/reports/eco1.figures || { echo "eco1: no figures in $(ECO_LAYOUT_DIR)/reports/eco1.figures"; exit 1; }
	awk -f flow/figures.awk $(ECO_LAYOUT_DIR)/reports/eco1.figures
	@touch $@

$(ECO_GDS): $(ECO_DB) flow/gds.py
	$(GDS_CMD) -r flow/gds.py -rd def_file=$(ECO_DEF) -rd gds_file=$@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/gds.log

# EQUIVALENCE
# The ECO's layout netlist against the patched RTL, with scan held off.
eq-eco1: $(ECO_NETLIST) $(ECO_DIR)/sources.sum
	$(EQUIV_CMD) $(ECO_DIR)/eq $(ECO_NETLIST) - SCAN=1 $(ECO_RTL)

eco1: eco1-synth eco1-layout

# SIGN-OFF AND OWN CHECKS OF THE ECO
ECO_SIGNOFF_CONFIG := signoff/pauillac_isp_eco1.toml
power-sources-eco1: $(ECO_DEF)
	python3 scripts/power_sources.py --def $(ECO_DEF) --config $(ECO_SIGNOFF_CONFIG) \
	  --pitch $(CHIP_STRAP_PITCH) --width $(CHIP_STRAP_WIDTH) --offset $(CHIP_STRAP_OFFSET)

signoff-eco1: eco1 power-sources-eco1
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/pauillac_isp_eco1

checks-eco1: eco1
	$(MAKE) --no-print-directory checks CHECK_DB=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) CHECK_CHAINS=$(ECO_CHAINS) \
	  CHECK_NETLIST=$(ECO_NETLIST) CHECK_DIR=$(ECO_DIR)/checks RTL="$(ECO_RTL)"

# LAYOUT PICTURE
# The README's picture, drawn from the ECO's DEF as the flow draws release 1.0's.
.PHONY: picture-eco1
picture-eco1: $(ECO_LAYOUT_DIR)/layout.png

$(ECO_LAYOUT_DIR)/layout.png: $(ECO_DEF) scripts/layout_picture.py
	$(GDS_CMD) -r scripts/layout_picture.py -rd def_file=$< -rd png_file=$@ > $(ECO_LAYOUT_DIR)/layout_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/layout_picture.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/layout_picture.log
