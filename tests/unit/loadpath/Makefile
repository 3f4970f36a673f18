# Unit benches of the load path, and lint of the integrated top.
ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/loadpath
JOBS ?= 2
SEED ?= 1
RTL ?= $(ROOT)/rtl
PKG := $(RTL)/isp_pkg.sv
KIT := /opt/pdk/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODEL := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# BENCHES AND THEIR UNITS
# Each run is one bench with one seed and one plusarg set.
RUNS := agu axis_in axis_out linebuf loadpath loadpath_slow_sink loadpath_slow_source

agu_SRC := $(RTL)/isp_agu.sv tb_agu.sv
axis_in_SRC := $(RTL)/isp_axis_in.sv tb_axis_in.sv
axis_out_SRC := $(RTL)/isp_axis_out.sv tb_axis_out.sv
linebuf_SRC := $(RTL)/isp_linebuf.sv sram_model.sv tb_linebuf.sv
loadpath_SRC := $(RTL)/isp_agu.sv $(RTL)/isp_stall.sv $(RTL)/isp_linebuf.sv $(RTL)/isp_axis_in.sv \
  $(RTL)/isp_axis_out.sv sram_model.sv tb_loadpath.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal --assert -CFLAGS -O1

.PHONY: all lint elab verilator sim

all: lint elab verilator sim

# VERILATOR RUNS
verilator:
	@mkdir -p $(BUILD)
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	  bench=tb_$$(echo $$run | sed 's/_slow.*//'); \
	  case $$run in *slow_sink) args=+slow_sink;; *slow_source) args=+slow_source;; *) args=;; esac; \
	  src=$$(make -s --no-print-directory print-src RUN=$$run); \
	  dir=$(BUILD)/verilator/$$bench; mkdir -p $$dir; \
	  if [ ! -x $$dir/$$bench ] || [ -n "$$(find $$src -newer $$dir/$$bench)" ]; then \
	    verilator $(VERILATOR_FLAGS) --top-module $$bench --Mdir $$dir -o $$bench $(PKG) $$src > $$dir/build.log 2>&1 \
	      || { echo "FAIL $$run: build, see $$dir/build.log"; fail=$$((fail + 1)); continue; }; \
	  fi; \
	  if $$dir/$$bench +verilator+seed+$(SEED) $$args > $(BUILD)/$$run.verilator.log 2>&1 && grep -q "^PASS" $(BUILD)/$$run.verilator.log; then \
	    echo "pass $$run"; pass=$$((pass + 1)); \
	  else \
	    echo "FAIL $$run: see $(BUILD)/$$run.verilator.log"; fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "verilator: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# SIMULATOR RUNS, four-state
sim:
	@mkdir -p $(BUILD)
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	  bench=tb_$$(echo $$run | sed 's/_slow.*//'); \
	  case $$run in *slow_sink) args=+slow_sink;; *slow_source) args=+slow_source;; *) args=;; esac; \
	  src=$$(make -s --no-print-directory print-src RUN=$$run); \
	  if $(SIM_CMD) --timescale 1ns/1ps --top $$bench --seed $(SEED) $(PKG) $$src $$args > $(BUILD)/$$run.sim.log 2>&1 \
	      && grep -q "^PASS" $(BUILD)/$$run.sim.log; then \
	    echo "pass $$run"; pass=$$((pass + 1)); \
	  else \
	    echo "FAIL $$run: see $(BUILD)/$$run.sim.log"; fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "sim: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

print-src:
	@echo $($(firstword $(subst _slow, ,$(RUN)))_SRC)

# LINT
# Each load-path unit alone, then the whole top with the kit models.
UNITS := isp_agu isp_stall isp_axis_in isp_axis_out isp_linebuf
TOP_FILES = $(PKG) $(filter-out $(PKG),$(wildcard $(RTL)/*.sv))

lint:
	@mkdir -p $(BUILD)
	@pass=0; fail=0; \
	for unit in $(UNITS); do \
	  if verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps lint.vlt $(PKG) $(RTL)/$$unit.sv \
	      $(RTL)/isp_sram_512x64.sv $(SRAM_MODEL) --top-module $$unit > $(BUILD)/lint_$$unit.log 2>&1; then \
	    pass=$$((pass + 1)); \
	  else \
	    echo "FAIL lint $$unit: see $(BUILD)/lint_$$unit.log"; fail=$$((fail + 1)); \
	  fi; \
	done; \
	if verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps lint.vlt $(TOP_FILES) $(SRAM_MODEL) $(CELL_MODEL) \
	    --top-module pauillac_isp > $(BUILD)/lint_top.log 2>&1; then \
	  pass=$$((pass + 1)); \
	else \
	  echo "FAIL lint pauillac_isp: see $(BUILD)/lint_top.log"; fail=$$((fail + 1)); \
	fi; \
	echo "lint: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# ELABORATION OF THE TOP IN YOSYS
elab:
	@mkdir -p $(BUILD)
	@if TMPDIR=/tmp yosys -q -l $(BUILD)/elab_top.log -p "read_liberty -lib $(CELL_LIB); \
	    read_verilog -lib -DFUNCTIONAL $(word 1,$(SRAM_MODEL)); \
	    read_slang $(TOP_FILES) --top pauillac_isp; hierarchy -check -top pauillac_isp" > /dev/null 2>&1; then \
	  echo "elab: 1 passed, 0 failed"; \
	else \
	  echo "FAIL elab pauillac_isp: see $(BUILD)/elab_top.log"; echo "elab: 0 passed, 1 failed"; exit 1; \
	fi
