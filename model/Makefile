BUILD ?= ../build/model
FW_BUILD ?= $(abspath $(dir $(BUILD))fw)
CASES ?= ../tests/cases
CC ?= gcc
CFLAGS ?= -std=c99 -O2 -Wall -Wextra
MODEL = isp_model.c isp_model.h hexio.c hexio.h
NAMES = bilinear bilinear_w128 bilinear_w2048 median median_w128 median_w2048 kernel kernel_w128 dpc blcwb chue chue_w2048 stats stats_w16 selftest

all: $(BUILD)/gencases $(BUILD)/iss

$(BUILD):
	mkdir -p $@

$(BUILD)/gencases: gencases.c $(MODEL) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ gencases.c isp_model.c hexio.c

$(BUILD)/iss: iss.c $(MODEL) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ iss.c isp_model.c hexio.c

firmware:
	$(MAKE) -C ../fw BUILD=$(FW_BUILD)

# model, firmware and every case from source
cases: all firmware
	mkdir -p $(CASES)
	$(BUILD)/gencases $(CASES)
	cp $(FW_BUILD)/fw.hex $(CASES)/fw.hex

# the firmware on the instruction-set simulator against every case
check: all firmware
	@pass=0; fail=0; \
	for name in $(NAMES); do \
	    if $(BUILD)/iss $(FW_BUILD)/fw.hex $(CASES)/$$name; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	cmp -s $(FW_BUILD)/fw.hex $(CASES)/fw.hex && pass=$$((pass + 1)) || { echo "tests/cases/fw.hex differs from the build"; fail=$$((fail + 1)); }; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# a second generation into the build folder must match the committed cases
repeat: all firmware
	rm -rf $(BUILD)/again
	mkdir -p $(BUILD)/again
	$(BUILD)/gencases $(BUILD)/again > /dev/null
	cp $(FW_BUILD)/fw.hex $(BUILD)/again/fw.hex
	cmp $(BUILD)/again/fw.hex $(CASES)/fw.hex
	for name in $(NAMES); do diff -r $(BUILD)/again/$$name $(CASES)/$$name || exit 1; done
	@echo "second generation identical"

clean:
	rm -rf $(BUILD)

.PHONY: all firmware cases check repeat clean
