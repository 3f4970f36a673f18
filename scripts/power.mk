# The sign-off's power check alone, over the whole workload or over a window of a bench run, with the figures and
# the table by unit printed after it. A window's configuration is the block's own with the run and the window added
# to its [power] table, and keeps the name pauillac_isp, so that the rows of signoff/pending apply as to the block's
# run. It is written in the recipe, after power-sources, because that step rewrites the block's own. An entry of
# [vars] cannot give the window, since it can only stand in a string, which the check takes for the name of a FIGURE.
POWER_DIR := $(SIGNOFF_DIR)/power
POWER_THREADS ?= 4
POWER_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
power_table = python3 scripts/power_table.py $(1)/power/instances.tsv --netlist $(1)/layout/final.v \
  --report $(1)/report.json $(addprefix --lef ,$(POWER_LEFS)) --title "$(2)" > $(1)/units.rst && cat $(1)/units.rst

# WINDOWS
# Each is a bench run and a window in ns. The times come from runs of the bench on the RTL at +period_ns=7.143 with
# the sign-off's seed (+verilator+seed+1), whose cycle timing the netlist repeats, so the sign-off's own run prints the
# same case times. The simulator rounds the half period to 3.572 ns at its 1 ps resolution, so the clk edges of these
# runs fall every 7.144 ns. No bound lies on a clock edge. The windows within a case hold whole clk cycles, each
# opening a quarter period after a rising edge, and the host window ends where the case window opens. The lines below
# are the output of make power-windows-derive, which takes RUN, the halt and the output beats from a monitor bound
# into the bench.
POWER_WINDOWS := host between case setup stream frame

# firmware load and the first case's set-up writes, core held
POWER_WINDOW_host := workload 0 130962.022

# from the bilinear case's halt to the median case's RUN: status reads and set-up writes, core held (2,378 cycles)
POWER_WINDOW_between := workload 151200.974 168189.406

# bilinear case while the core runs, from RUN to its halt (2,833 cycles)
POWER_WINDOW_case := workload 130962.022 151200.974

# bilinear case, the set-up of image line 1 (221 cycles without a beat)
POWER_WINDOW_setup := workload 137177.302 138756.126

# bilinear case, image line 1 streaming its three planes (48 cycles)
POWER_WINDOW_stream := workload 138756.126 139099.038

# rates run, full-width bilinear frame from its first output beat to its last (10,345 cycles)
POWER_WINDOW_frame := rates 139206.198 213110.878

# WINDOW DERIVATION
# The bench is built with the monitor of scripts/power_windows.py bound into it and runs at the first clock period of
# design.json. The SRAMs take the kit's functional model and the clock gate cell the unit benches' behavioural one.
POWER_DERIVE_DIR := $(BUILD)/power_windows
POWER_DERIVE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_DERIVE_BENCH := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
POWER_DERIVE_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v tests/unit/compute/sg13g2_slgcp_1.sv
POWER_FRAME_CYCLES := 10345

.PHONY: power-windows-derive

power-windows-derive:
	mkdir -p $(POWER_DERIVE_DIR)
	python3 scripts/power_windows.py probe $(POWER_DERIVE_DIR)/probe.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --assert -DFUNCTIONAL -j $(POWER_THREADS) \
	  --top-module $(TOP)_tb --Mdir $(POWER_DERIVE_DIR)/bench -o bench $(POWER_DERIVE_MODELS) $(RTL) \
	  $(POWER_DERIVE_BENCH) $(POWER_DERIVE_DIR)/probe.sv > $(POWER_DERIVE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(POWER_DERIVE_DIR)/build.log; exit 1; }
	for run in workload rates; do \
	  $(POWER_DERIVE_DIR)/bench/bench +test=$$run +verilator+seed+1 +period_ns=$(POWER_DERIVE_PERIOD) \
	    > $(POWER_DERIVE_DIR)/$$run.log 2>&1 || { tail -n 5 $(POWER_DERIVE_DIR)/$$run.log; exit 1; }; \
	done
	python3 scripts/power_windows.py windows --workload $(POWER_DERIVE_DIR)/workload.log \
	  --rates $(POWER_DERIVE_DIR)/rates.log --period $(POWER_DERIVE_PERIOD) --frame-cycles $(POWER_FRAME_CYCLES) \
	  | tee $(POWER_DERIVE_DIR)/windows.mk

.PHONY: power power-windows $(addprefix power-,$(POWER_WINDOWS))

power: power-sources
	signoff run $(SIGNOFF_CONFIG) --only power -j $(POWER_THREADS) --out $(POWER_DIR)/whole
	$(call power_table,$(POWER_DIR)/whole,Power by unit over the whole workload)

power-windows: $(addprefix power-,$(POWER_WINDOWS))

$(addprefix power-,$(POWER_WINDOWS)): power-%: power-sources
	@test "$(words $(POWER_WINDOW_$*))" = 3 || { echo "power-$*: POWER_WINDOW_$* needs a run, a start and an end"; exit 1; }
	@test "$$(grep -cx '\[power\]' $(SIGNOFF_CONFIG))" = 1 \
	  || { echo "power-$*: $(SIGNOFF_CONFIG) needs exactly one [power] table"; exit 1; }
	@! grep -Eq '^(workload|from_ns|to_ns) *=' $(SIGNOFF_CONFIG) \
	  || { echo "power-$*: $(SIGNOFF_CONFIG) sets a run or window of its own"; exit 1; }
	@mkdir -p $(POWER_DIR)
	{ echo "# Written by make power-$* from $(SIGNOFF_CONFIG), with the power check's run and window"; \
	  echo 'name = "$(TOP)"'; \
	  sed '/^\[power\]$$/a workload = "test=$(word 1,$(POWER_WINDOW_$*))"\nfrom_ns = $(word 2,$(POWER_WINDOW_$*))\nto_ns = $(word 3,$(POWER_WINDOW_$*))' \
	    $(SIGNOFF_CONFIG); } > $(POWER_DIR)/$*.toml
	signoff validate $(POWER_DIR)/$*.toml
	signoff run $(POWER_DIR)/$*.toml --only power -j $(POWER_THREADS) --out $(POWER_DIR)/$*
	$(call power_table,$(POWER_DIR)/$*,Power by unit in window $*)
