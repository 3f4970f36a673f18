# SPARE CELLS
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
SPARE_CASE := tests/cases/spare_bad
SPARE_CELLS := runs/eco1_cells.csv

.PHONY: spare-report spare-report-case spare-map eco1-cells

# A miss that signoff/pending lists under the key spare-report is printed and lets the make go on, as in CI.
spare-report: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/reports
	@python3 scripts/spare_report.py $(FLOW_DIR)/final.def > $(FLOW_DIR)/reports/spares.txt; status=$$?; \
	  cat $(FLOW_DIR)/reports/spares.txt; \
	  if [ $$status != 0 ] && grep -Eq '^spare-report([[:space:]]|$$)' signoff/pending; then \
	    echo "spare-report: failed, and is listed in signoff/pending"; status=0; fi; exit $$status

# The generated case breaks one spare rule of each kind, and the report must fail on each of them and on nothing else.
spare-report-case:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/spare_report.py --settings $(SPARE_CASE)/settings.tcl $(SPARE_CASE)/placed.def \
	    > $(FLOW_DIR)/spare_case.log; then echo "spare-report-case: the bad case passed"; exit 1; fi
	@sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(FLOW_DIR)/spare_case.log | sort > $(FLOW_DIR)/spare_case.failed
	@grep -v '^#' $(SPARE_CASE)/expected_failures.txt | sort | diff - $(FLOW_DIR)/spare_case.failed
	@echo "spare-report-case: the report fails on all $$(wc -l < $(FLOW_DIR)/spare_case.failed) planted faults"

# ECO 1 ON THE SPARES
# The cells of ECO 1 come from the final DEFs of release 1.0 and 1.1 and the netlist of 1.1, as make eco1 leaves
# them in a build of commit 6ff098d, named on the command line.
eco1-cells:
	@test -n "$(ECO1_BASE_DEF)" -a -n "$(ECO1_DEF)" -a -n "$(ECO1_NETLIST)" || { echo "eco1-cells: give" \
	  "ECO1_BASE_DEF, ECO1_DEF and ECO1_NETLIST, the layouts of release 1.0 and 1.1 at commit 6ff098d"; exit 1; }
	python3 scripts/eco1_cells.py $(ECO1_DEF) --base-def $(ECO1_BASE_DEF) --netlist $(ECO1_NETLIST) -o $(SPARE_CELLS)

spare-map: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/reports
	@python3 scripts/spare_map.py $(SPARE_CELLS) $(FLOW_DIR)/final.def > $(FLOW_DIR)/reports/spare_map.rst; \
	  status=$$?; cat $(FLOW_DIR)/reports/spare_map.rst; exit $$status

check-cases: spare-report-case
