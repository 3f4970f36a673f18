ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/compute
JOBS ?= 2
SEED ?= 1
LANES ?= 16

RTL ?= $(ROOT)/rtl
PKG := $(RTL)/isp_pkg.sv tb_compute_pkg.sv
GATE := sg13g2_slgcp_1.sv $(RTL)/isp_clock_gate.sv

BENCHES := tb_lane tb_reduce tb_median tb_window tb_coef

tb_lane_SRC := $(RTL)/isp_lane_addsub.sv $(RTL)/isp_lane.sv
tb_reduce_SRC := $(RTL)/isp_reduce.sv
tb_median_SRC := $(RTL)/isp_median_sort3.sv $(RTL)/isp_median.sv
tb_window_SRC := $(RTL)/isp_window.sv $(RTL)/isp_coef.sv
tb_coef_SRC := $(RTL)/isp_coef.sv

tb_reduce_PARAM := -GLANES=$(LANES)
tb_window_PARAM := -GLANES=$(LANES)
tb_coef_PARAM := -GLANES=$(LANES)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal --assert \
  -CFLAGS -O1

.PHONY: all lint $(BENCHES)

all: lint $(BENCHES)

# LINT
UNITS := isp_coef isp_lane isp_reduce isp_median isp_window

lint:
	@for unit in $(UNITS); do \
	  for lanes in 4 12 16 20; do \
	    param="-GLANES=$$lanes"; \
	    if [ $$unit = isp_lane ] || [ $$unit = isp_median ]; then param=""; fi; \
	    verilator --lint-only -Wall lint.vlt $(RTL)/isp_pkg.sv $(GATE) \
	      $(RTL)/isp_median_sort3.sv $(RTL)/isp_lane_addsub.sv $(RTL)/$$unit.sv --top-module $$unit $$param \
	      || exit 1; \
	  done; \
	done
	@echo "lint: 20 passed, 0 failed"

# BENCHES
$(BENCHES):
	mkdir -p $(BUILD)/$@-$(LANES)
	verilator $(VERILATOR_FLAGS) --top-module $@ $($@_PARAM) --Mdir $(BUILD)/$@-$(LANES) -o $@ \
	  $(PKG) $(GATE) $($@_SRC) $@.sv
	$(BUILD)/$@-$(LANES)/$@ +verilator+seed+$(SEED)
