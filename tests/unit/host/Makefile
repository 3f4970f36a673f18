ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/host
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL := $(addprefix $(ROOT)/rtl/,isp_sync_2ff.sv isp_reset_sync.sv isp_clock_gate.sv isp_sram_512x64.sv isp_cdc_bridge.sv isp_ahb_slave.sv isp_ctrl.sv)
VERILATOR := verilator -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL $(CURDIR)/lint.vlt
HOST_RUNS := registers memories errors forced resets busy
SEEDS := 1 2 3

.PHONY: all lint host wrappers
all: lint host wrappers

lint:
	@for top in $(basename $(notdir $(RTL))); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL $(CURDIR)/lint.vlt $(KIT) $(RTL) --top $$top || exit 1; \
	done
	@echo "lint: clean"

$(BUILD)/host/Vhost_tb: host_tb.sv $(RTL) lint.vlt
	$(VERILATOR) --binary --timing --Mdir $(BUILD)/host --top host_tb host_tb.sv $(RTL) $(KIT)

$(BUILD)/wrap/Vwrap_tb: wrap_tb.sv $(RTL) lint.vlt
	$(VERILATOR) --binary --timing --Mdir $(BUILD)/wrap --top wrap_tb wrap_tb.sv $(RTL) $(KIT)

host: $(BUILD)/host/Vhost_tb
	@status=0; for run in $(HOST_RUNS); do for seed in $(SEEDS); do \
	  $(BUILD)/host/Vhost_tb +test=$$run +seed=$$seed > $(BUILD)/host_$${run}_$${seed}.log 2>&1; \
	  if grep -qx "BENCH PASS" $(BUILD)/host_$${run}_$${seed}.log; then echo "pass host $$run seed $$seed"; \
	  else echo "FAIL host $$run seed $$seed (build/host/host_$${run}_$${seed}.log)"; status=1; fi; \
	done; done; exit $$status

wrappers: $(BUILD)/wrap/Vwrap_tb
	@$(BUILD)/wrap/Vwrap_tb > $(BUILD)/wrap.log 2>&1; \
	if grep -qx "BENCH PASS" $(BUILD)/wrap.log; then echo "pass wrappers"; \
	else echo "FAIL wrappers (build/host/wrap.log)"; exit 1; fi
