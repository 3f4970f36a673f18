BUILD ?= ../build/fw
CROSS ?= riscv64-unknown-elf-
IMEM_WORDS = 1024

all: $(BUILD)/fw.hex $(BUILD)/firmware.lst

$(BUILD):
	mkdir -p $@

$(BUILD)/firmware.o: firmware.S isp.inc | $(BUILD)
	$(CROSS)as -march=rv32i -mabi=ilp32 -I. -o $@ firmware.S

$(BUILD)/firmware.elf: $(BUILD)/firmware.o
	$(CROSS)ld -m elf32lriscv -Ttext=0 -e _start --no-relax -o $@ $<

$(BUILD)/firmware.bin: $(BUILD)/firmware.elf
	$(CROSS)objcopy -O binary $< $@

$(BUILD)/firmware.lst: $(BUILD)/firmware.elf
	$(CROSS)objdump -d -M no-aliases $< > $@

# one instruction a line, instruction n on line n, the note last
$(BUILD)/fw.hex: $(BUILD)/firmware.bin
	od -An -v -tx4 -w4 --endian=little $< | tr -d ' ' > $@.tmp
	test $$(wc -l < $@.tmp) -le $(IMEM_WORDS) || { echo "firmware exceeds $(IMEM_WORDS) instructions"; rm -f $@.tmp; exit 1; }
	echo "// Generated from fw/firmware.S by fw/Makefile (make -C model cases); do not edit." >> $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
