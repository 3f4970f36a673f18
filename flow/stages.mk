ifndef LAYOUT_CMD
include tools/tools.mk
endif

# LAYOUT STAGES
STAGE_DIR ?= build/flow
STAGE_NETLIST ?= build/synth/pauillac_isp.v
STAGE_SDC ?= constraints/pauillac_isp_func.sdc
STAGE_SHARED := flow/settings.tcl $(STAGE_SDC)
PICTURE_CMD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: stage-floorplan stage-pdn stage-scan stage-place stage-picture stage-congestion floorplan-check floorplan-check-case

stage-floorplan: $(STAGE_DIR)/1_floorplan.odb
stage-pdn: $(STAGE_DIR)/2_pdn.odb
stage-scan: $(STAGE_DIR)/3_scan.odb
stage-place: $(STAGE_DIR)/4_place.odb

$(STAGE_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan_replace.tcl $(STAGE_SHARED) $(STAGE_NETLIST)
	@mkdir -p $(STAGE_DIR)
	RESULTS_DIR=$(STAGE_DIR) SYNTH_NETLIST_FILES=$(STAGE_NETLIST) SDC_FILE=$(STAGE_SDC) \
	  $(LAYOUT_CMD) -log $(STAGE_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(STAGE_DIR)/2_pdn.odb: flow/pdn.tcl $(STAGE_SHARED) $(STAGE_DIR)/1_floorplan.odb
	RESULTS_DIR=$(STAGE_DIR) SDC_FILE=$(STAGE_SDC) $(LAYOUT_CMD) -log $(STAGE_DIR)/2_pdn.log flow/pdn.tcl > /dev/null

$(STAGE_DIR)/3_scan.odb: flow/scan.tcl $(STAGE_SHARED) $(STAGE_DIR)/2_pdn.odb
	RESULTS_DIR=$(STAGE_DIR) SDC_FILE=$(STAGE_SDC) $(LAYOUT_CMD) -log $(STAGE_DIR)/3_scan.log flow/scan.tcl > /dev/null

$(STAGE_DIR)/4_place.odb: flow/place.tcl flow/report.tcl $(STAGE_SHARED) $(STAGE_DIR)/3_scan.odb
	RESULTS_DIR=$(STAGE_DIR) SDC_FILE=$(STAGE_SDC) $(LAYOUT_CMD) -log $(STAGE_DIR)/4_place.log flow/place.tcl > /dev/null

stage-picture: $(STAGE_DIR)/4_place.odb
	RESULTS_DIR=$(STAGE_DIR) STAGE=4_place $(PICTURE_CMD) -log $(STAGE_DIR)/picture.log flow/picture.tcl > /dev/null

stage-congestion: $(STAGE_DIR)/4_place.odb
	RESULTS_DIR=$(STAGE_DIR) SDC_FILE=$(STAGE_SDC) $(LAYOUT_CMD) -log $(STAGE_DIR)/congestion.log flow/congestion.tcl > /dev/null

# FLOORPLAN CHECK
floorplan-check: $(STAGE_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(STAGE_DIR)/4_place.def

# The generated case breaks one target of each kind, and the check must fail on each of them and on nothing else.
FLOORPLAN_CASE := tests/cases/floorplan_bad
floorplan-check-case:
	@mkdir -p $(STAGE_DIR)
	@if python3 scripts/check_floorplan.py --pending /dev/null --settings $(FLOORPLAN_CASE)/settings.tcl $(FLOORPLAN_CASE)/placed.def \
	    > $(STAGE_DIR)/floorplan_case.log; then echo "floorplan-check-case: the bad case passed"; exit 1; fi
	@sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(STAGE_DIR)/floorplan_case.log | sort > $(STAGE_DIR)/floorplan_case.failed
	@grep -v '^#' $(FLOORPLAN_CASE)/expected_failures.txt | sort | diff - $(STAGE_DIR)/floorplan_case.failed
	@echo "floorplan-check-case: the check fails on all $$(wc -l < $(STAGE_DIR)/floorplan_case.failed) planted faults"
