ifndef LAYOUT_CMD
include tools/tools.mk
endif

# LAYOUT STAGES
# Each stage is flow/STAGE.tcl, run from the project root. It loads the previous stage's database from FLOW_DIR and
# saves its own there as N_STAGE.odb and .def. Its stamp holds the script, the flow files that it or the settings name, the
# constraints and the previous stage's database, so a stage is redone only when one of these changes, and the
# stages behind it follow only if its database changed.
FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/pauillac_isp.v
FLOW_SDC ?= constraints/pauillac_isp_func.sdc
FLOW_SDC_SHIFT ?= constraints/pauillac_isp_shift.sdc
FLOW_STAGES := floorplan pdn scan place cts route eco finish
FLOW_ENV = RESULTS_DIR=$(FLOW_DIR) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) SDC_SHIFT_FILE=$(FLOW_SDC_SHIFT)
STAMP ?= scripts/stamp
PICTURE_CMD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_CMD ?= klayout -zz
flow_named = $(wildcard $(addprefix flow/,$(sort $(shell grep -o '[A-Za-z0-9_]*\.\(tcl\|py\)' flow/$(1).tcl 2>/dev/null))))

.PHONY: flow print-flow-stages flow-picture flow-congestion check-floorplan floorplan-check-case picture $(FLOW_STAGES)

flow: $(lastword $(FLOW_STAGES))

print-flow-stages:
	@echo $(join $(addsuffix :,$(FLOW_STAGES)),$(FLOW_FILES))

# A stage that saved its database but missed its own figures (slack, overflow, router violations) fails on its
# check file alone, so the database stays for the next stage and for the reports. A script that fails loses the
# database that it wrote (.DELETE_ON_ERROR), so a database newer than its stamp comes from a script that ran to its end.
define flow_stage
FLOW_FILES += $(2)
$(1): $(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2).checked

$(FLOW_DIR)/$(2).sum: FORCE | $(if $(3),$(FLOW_DIR)/$(3).odb,$(FLOW_NETLIST))
	@test -f flow/$(1).tcl || { echo "$(1): flow/$(1).tcl is not written"; exit 1; }
	@$(STAMP) $$@ $$(sort flow/$(1).tcl flow/settings.tcl $$(call flow_named,$(1)) $$(call flow_named,settings)) $(FLOW_SDC) $(FLOW_SDC_SHIFT) \
	  $(FLOW_READS_$(1)) $(if $(3),$(FLOW_DIR)/$(3).odb,$(FLOW_NETLIST)) "=$(LAYOUT_VERSION)"

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).sum
	@mkdir -p $(FLOW_DIR)
	rm -f $(FLOW_DIR)/reports/$(2).figures
	$(FLOW_ENV) $(LAYOUT_CMD) -log $(FLOW_DIR)/$(2).log flow/$(1).tcl > /dev/null || { tail -n 40 $(FLOW_DIR)/$(2).log; exit 1; }
	@test -f $$@ || { echo "$(1): flow/$(1).tcl wrote no $$@"; exit 1; }

$(FLOW_DIR)/$(2).checked: $(FLOW_DIR)/$(2).odb flow/figures.awk
	@test -f $(FLOW_DIR)/reports/$(2).figures || { echo "$(1): no figures in $(FLOW_DIR)/reports/$(2).figures"; exit 1; }
	awk -f flow/figures.awk $(FLOW_DIR)/reports/$(2).figures
	@touch $$@
endef
# The floorplan places the pins as release 1.1 has them, from the start of the sign-off's frozen table.
FLOW_READS_floorplan := signoff/pauillac_isp_1_1_abstract.def
$(eval $(call flow_stage,floorplan,1_floorplan,))
$(eval $(call flow_stage,pdn,2_pdn,1_floorplan))
$(eval $(call flow_stage,scan,3_scan,2_pdn))
$(eval $(call flow_stage,place,4_place,3_scan))
$(eval $(call flow_stage,cts,5_cts,4_place))
$(eval $(call flow_stage,route,6_route,5_cts))
$(eval $(call flow_stage,eco,6_eco,6_route))
$(eval $(call flow_stage,finish,7_finish,6_eco))
PLACED_DEF := $(FLOW_DIR)/4_place.def
FINAL_DB := $(FLOW_DIR)/7_finish.odb

# FINAL VIEWS
# The finish stage writes final.odb, final.def and final.v beside its own database. The GDS is streamed from
# final.def with the kit's layouts merged in, and a small picture goes with it.
finish: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final.png
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FINAL_DB)

$(FLOW_DIR)/final.gds: $(FINAL_DB) flow/gds.py
	$(GDS_CMD) -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -n 1 $(FLOW_DIR)/gds.log

$(FLOW_DIR)/reports/final.png: $(FINAL_DB) flow/picture.tcl
	RESULTS_DIR=$(FLOW_DIR) STAGE=final PICTURE_RESOLUTION=5.0 $(PICTURE_CMD) -log $(FLOW_DIR)/picture_final.log flow/picture.tcl > /dev/null

# LAYOUT PICTURE
# The README's picture: the final DEF with each unit in its own colour, the macros and the pins, without wiring.
picture: $(FLOW_DIR)/reports/layout.png

$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/final.def scripts/layout_picture.py
	$(GDS_CMD) -r scripts/layout_picture.py -rd def_file=$< -rd png_file=$@ > $(FLOW_DIR)/layout_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/layout_picture.log; exit 1; }
	@tail -n 1 $(FLOW_DIR)/layout_picture.log

# PICTURES AND TRIAL ROUTES
# FLOW_PICTURE names the stage to draw, FLOW_TRIAL the placed stage that gets a trial global route.
FLOW_PICTURE ?= 4_place
FLOW_TRIAL ?= 4_place
flow-picture: $(FLOW_DIR)/$(FLOW_PICTURE).odb
	RESULTS_DIR=$(FLOW_DIR) STAGE=$(FLOW_PICTURE) $(PICTURE_CMD) -log $(FLOW_DIR)/picture.log flow/picture.tcl > /dev/null

flow-congestion: $(FLOW_DIR)/$(FLOW_TRIAL).odb
	$(FLOW_ENV) STAGE=$(FLOW_TRIAL) $(LAYOUT_CMD) -log $(FLOW_DIR)/congestion_$(FLOW_TRIAL).log flow/congestion.tcl > /dev/null
	@grep -i 'overflow' $(FLOW_DIR)/congestion_$(FLOW_TRIAL).log | tail -n 12

# FLOORPLAN CHECK
# The placed design and the flow's settings against the floorplan and scan targets.
check-floorplan:
	@test -f $(PLACED_DEF) || { echo "check-floorplan: the design has not been placed"; exit 1; }
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# The generated case breaks one target of each kind, and the check must fail on each of them and on nothing else.
FLOORPLAN_CASE := tests/cases/floorplan_bad
floorplan-check-case:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --pending /dev/null --settings $(FLOORPLAN_CASE)/settings.tcl $(FLOORPLAN_CASE)/placed.def \
	    > $(FLOW_DIR)/floorplan_case.log; then echo "floorplan-check-case: the bad case passed"; exit 1; fi
	@sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(FLOW_DIR)/floorplan_case.log | sort > $(FLOW_DIR)/floorplan_case.failed
	@grep -v '^#' $(FLOORPLAN_CASE)/expected_failures.txt | sort | diff - $(FLOW_DIR)/floorplan_case.failed
	@echo "floorplan-check-case: the check fails on all $$(wc -l < $(FLOW_DIR)/floorplan_case.failed) planted faults"
