OUTPUT_ARCH(riscv)
ENTRY(_start)

SECTIONS
{
  .text 0x0000 : { *(.text) }
  .data 0x1400 : { *(.data) }
}
