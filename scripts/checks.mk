ifndef LAYOUT_CMD
include tools/tools.mk
endif

# PROJECT CHECKS
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
FLOW_FILES ?= 1_floorplan 2_pdn 3_scan 4_place 5_cts 6_route 6_eco
SDC_FUNC ?= constraints/pauillac_isp_func.sdc
SDC_SHIFT ?= constraints/pauillac_isp_shift.sdc
RTL ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

CHECK_DIR := $(BUILD)/checks
CHECK_RUN := python3 scripts/run_check.py
# The last layout stage that was built, unless given (make check-stall-slack CHECK_DB=...).
CHECK_DB ?= $(lastword $(wildcard $(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(FLOW_FILES)))))
# The ECO stage's own extraction, read by the sign-off's timing too within a few percent; a fresh extraction in
# the check's session read the clock tree about 0.5 ns short at the slow corner.
CHECK_SPEF ?= $(wildcard $(FLOW_DIR)/6_eco.spef)
export CHECK_SPEF
CHECK_CHAINS ?= $(FLOW_DIR)/reports/3_scan_chains.txt
CHECK_NETLIST ?= $(wildcard $(FLOW_DIR)/final.v)
CHECK_TIMING_CORNERS := slow fast
CASES := tests/cases

.PHONY: checks check-clock-insertion check-stall-slack check-scan-shift check-reset-x check-cases

checks: check-clock-insertion check-stall-slack check-scan-shift check-reset-x

check-db-exists:
	@test -n "$(CHECK_DB)" || { echo "checks: no layout database in $(FLOW_DIR)"; exit 1; }
.PHONY: check-db-exists

# TIMING CHECKS
# One session for each corner, since a session with several corners loaded mixes their figures.
check-clock-insertion: check-db-exists
	$(CHECK_RUN) --name clock_insertion --log-dir $(CHECK_DIR) \
	  $(foreach corner,$(CHECK_TIMING_CORNERS),--run "CHECK_CORNER=$(corner)") -- \
	  env CHECK_DESIGN=$(CHECK_DB) CHECK_SDC=$(SDC_FUNC) $(LAYOUT_CMD) scripts/check_clock_insertion.tcl

check-stall-slack: check-db-exists
	$(CHECK_RUN) --name stall_slack --log-dir $(CHECK_DIR) \
	  $(foreach corner,$(CHECK_TIMING_CORNERS),--run "CHECK_CORNER=$(corner)") -- \
	  env CHECK_DESIGN=$(CHECK_DB) CHECK_SDC=$(SDC_FUNC) $(LAYOUT_CMD) scripts/check_stall_slack.tcl

# SIMULATIONS
# Cell and SRAM models come from the kit, as libraries whose modules are never tops.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
write_file_list = mkdir -p $(dir $(1)) && printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= \
  $(addprefix "-v ",$(CHECK_MODELS)) $(2) > $(1)

# The scan netlist is written from the database, and its chains are read from the flow's chain report.
check-scan-shift: check-db-exists
	@test -f $(CHECK_CHAINS) || { echo "check-scan-shift: no chain report $(CHECK_CHAINS)"; exit 1; }
	mkdir -p $(CHECK_DIR)/scan
	VIEW=netlist VIEW_DB=$(CHECK_DB) VIEW_DIR=$(CHECK_DIR)/scan \
	  $(LAYOUT_CMD) -log $(CHECK_DIR)/scan/netlist.log scripts/views.tcl > /dev/null
	$(call write_file_list,$(CHECK_DIR)/scan/files.f,$(CHECK_DIR)/scan/$(basename $(notdir $(CHECK_DB))).v \
	  scripts/check_scan_shift_tb.sv +chains=$(CHECK_CHAINS))
	$(CHECK_RUN) --name scan_shift --log-dir $(CHECK_DIR) -- $(SIM_CMD) -f $(CHECK_DIR)/scan/files.f

# The RTL always, and the final netlist once the flow has written it. Both run before the result is given.
check-reset-x:
	$(call write_file_list,$(CHECK_DIR)/reset_x/rtl.f,$(RTL) scripts/check_reset_x_tb.sv)
ifneq ($(CHECK_NETLIST),)
	$(call write_file_list,$(CHECK_DIR)/reset_x/netlist.f,$(CHECK_NETLIST) scripts/check_reset_x_tb.sv)
	status=0; \
	$(CHECK_RUN) --name reset_x_rtl --log-dir $(CHECK_DIR) -- $(SIM_CMD) -f $(CHECK_DIR)/reset_x/rtl.f || status=1; \
	$(CHECK_RUN) --name reset_x_netlist --log-dir $(CHECK_DIR) -- $(SIM_CMD) -f $(CHECK_DIR)/reset_x/netlist.f || status=1; \
	exit $$status
else
	$(CHECK_RUN) --name reset_x_rtl --log-dir $(CHECK_DIR) -- $(SIM_CMD) -f $(CHECK_DIR)/reset_x/rtl.f
	@echo "check-reset-x: no final netlist in $(FLOW_DIR) yet, so only the RTL was simulated"
endif

# BAD CASES
# Each check runs on its generated case and must fail exactly the items that the case lists, so that a crash or a
# fault in the wrong place does not count as the expected failure.
expect_failure = if $(1) > $(CHECK_DIR)/cases/$(2).out; then cat $(CHECK_DIR)/cases/$(2).out; \
  echo "check-cases: $(2) passed"; exit 1; fi; cat $(CHECK_DIR)/cases/$(2).out; \
  sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(CHECK_DIR)/cases/$(2).out | sort > $(CHECK_DIR)/cases/$(2).failed; \
  grep -v '^\#' $(CASES)/$(2)/expected_failures.txt | sort | diff - $(CHECK_DIR)/cases/$(2).failed; \
  echo "check-cases: $(2) fails on its $$(wc -l < $(CHECK_DIR)/cases/$(2).failed) planted faults"

# The timing cases are netlists without wires, so they never read the layout's SPEF.
.PHONY: check-case-clock-insertion check-case-stall-slack
check-cases: check-case-clock-insertion check-case-stall-slack

check-case-clock-insertion:
	mkdir -p $(CHECK_DIR)/cases
	@$(call expect_failure,$(CHECK_RUN) --name clock_insertion_bad --log-dir $(CHECK_DIR)/cases \
	  $(foreach corner,$(CHECK_TIMING_CORNERS),--run "CHECK_CORNER=$(corner)") -- \
	  env CHECK_TOP=clock_insertion_bad CHECK_DESIGN=$(CASES)/clock_insertion_bad/netlist.v CHECK_SPEF= \
	  CHECK_SDC=$(CASES)/clock_insertion_bad/constraints.sdc $(LAYOUT_CMD) scripts/check_clock_insertion.tcl,clock_insertion_bad)

check-case-stall-slack:
	mkdir -p $(CHECK_DIR)/cases
	@$(call expect_failure,$(CHECK_RUN) --name stall_slack_bad --log-dir $(CHECK_DIR)/cases \
	  $(foreach corner,$(CHECK_TIMING_CORNERS),--run "CHECK_CORNER=$(corner)") -- \
	  env CHECK_TOP=stall_slack_bad CHECK_DESIGN=$(CASES)/stall_slack_bad/netlist.v CHECK_SPEF= \
	  CHECK_SDC=$(CASES)/stall_slack_bad/constraints.sdc $(LAYOUT_CMD) scripts/check_stall_slack.tcl,stall_slack_bad)

check-cases:
	mkdir -p $(CHECK_DIR)/cases
	@$(call write_file_list,$(CHECK_DIR)/cases/scan_shift_bad.f,$(CASES)/scan_shift_bad/netlist.v \
	  scripts/check_scan_shift_tb.sv +chains=$(CASES)/scan_shift_bad/scan_chains.txt)
	@$(call expect_failure,$(CHECK_RUN) --name scan_shift_bad --log-dir $(CHECK_DIR)/cases -- \
	  $(SIM_CMD) -f $(CHECK_DIR)/cases/scan_shift_bad.f,scan_shift_bad)
	@$(call write_file_list,$(CHECK_DIR)/cases/reset_x_bad.f,$(CASES)/reset_x_bad/pauillac_isp.sv scripts/check_reset_x_tb.sv)
	@$(call expect_failure,$(CHECK_RUN) --name reset_x_bad --log-dir $(CHECK_DIR)/cases -- \
	  $(SIM_CMD) -f $(CHECK_DIR)/cases/reset_x_bad.f,reset_x_bad)

# LANE CLOCK GATES
.PHONY: check-clock-gate check-case-clock-gate

checks: check-clock-gate

check-clock-gate:
	$(call write_file_list,$(CHECK_DIR)/clock_gate/rtl.f,$(RTL) scripts/check_clock_gate_tb.sv)
	$(CHECK_RUN) --name clock_gate --log-dir $(CHECK_DIR) -- $(SIM_CMD) -f $(CHECK_DIR)/clock_gate/rtl.f

# The case patches a copy of the RTL so that the gate of lane 1 stays enabled while the pipeline moves.
CLOCK_GATE_BAD := $(CHECK_DIR)/cases/clock_gate_bad_rtl

check-cases: check-case-clock-gate

check-case-clock-gate:
	rm -rf $(CLOCK_GATE_BAD)
	mkdir -p $(CLOCK_GATE_BAD)
	cp -r rtl $(CLOCK_GATE_BAD)/
	patch -s -p1 -d $(CLOCK_GATE_BAD) < $(CASES)/clock_gate_bad/rtl.patch
	@$(call write_file_list,$(CHECK_DIR)/cases/clock_gate_bad.f,$(addprefix $(CLOCK_GATE_BAD)/,$(RTL)) \
	  scripts/check_clock_gate_tb.sv)
	@$(call expect_failure,$(CHECK_RUN) --name clock_gate_bad --log-dir $(CHECK_DIR)/cases -- \
	  $(SIM_CMD) -f $(CHECK_DIR)/cases/clock_gate_bad.f,clock_gate_bad)

# REGISTER-GROUP CLOCK GATES
.PHONY: check-power-gates check-case-power-gates

checks: check-power-gates

check-power-gates:
	$(call write_file_list,$(CHECK_DIR)/power_gates/rtl.f,$(RTL) scripts/check_power_gates_tb.sv)
	$(CHECK_RUN) --name power_gates --log-dir $(CHECK_DIR) -- $(SIM_CMD) -f $(CHECK_DIR)/power_gates/rtl.f

# The case patches a copy of the RTL so that the gates of median stage O and of register x5 stay open in every
# cycle, one gate in each of two units.
POWER_GATES_BAD := $(CHECK_DIR)/cases/power_gates_bad_rtl

check-cases: check-case-power-gates

check-case-power-gates:
	rm -rf $(POWER_GATES_BAD)
	mkdir -p $(POWER_GATES_BAD)
	cp -r rtl $(POWER_GATES_BAD)/
	patch -s -p1 -d $(POWER_GATES_BAD) < $(CASES)/power_gates_bad/rtl.patch
	@$(call write_file_list,$(CHECK_DIR)/cases/power_gates_bad.f,$(addprefix $(POWER_GATES_BAD)/,$(RTL)) \
	  scripts/check_power_gates_tb.sv)
	@$(call expect_failure,$(CHECK_RUN) --name power_gates_bad --log-dir $(CHECK_DIR)/cases -- \
	  $(SIM_CMD) -f $(CHECK_DIR)/cases/power_gates_bad.f,power_gates_bad)
