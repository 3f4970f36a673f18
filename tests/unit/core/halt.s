  .include "macros.inc"

  .equ PASS_COUNT, 0x1100
  .equ BEFORE, 0x1104
  .equ AFTER, 0x1108
  .equ KINDS, 18

  .text
  .globl _start
_start:
  li s0, PASS_COUNT
  lw a0, 0(s0)
  addi a1, a0, 1
  sw a1, 0(s0)
  slli a3, a0, 2
  beqz a0, dispatch

# THE LAST PASS HALTED AT ITS OWN ILLEGAL INSTRUCTION
  la a2, illegal_pc
  add a2, a2, a3
  lw a4, -4(a2)
  li a5, HALT_PC_LOG
  add a5, a5, a3
  lw a6, -4(a5)
  li gp, 500
  bne a4, a6, fail
  lw a4, 4(s0)
  li gp, 501
  bne a4, a0, fail
  lw a4, 8(s0)
  li gp, 502
  bnez a4, fail

# AN ILLEGAL WORD ON THE WRONG PATH DOES NOTHING
dispatch:
  j 1f
  .word 0x00000000
1:
  li a4, KINDS
  beq a0, a4, last
  la a2, entry
  add a2, a2, a3
  lw a2, 0(a2)
  sw a1, 4(s0)
  jr a2

last:
  EXPECT RES_ILLEGALS, KINDS
  li t6, 1
  li t5, RESULT
  sw t6, RES_PASS(t5)
  ecall
  li gp, 503
  j fail

  .macro KIND number, encoding
kind\number:
  .word \encoding
  sw s0, 8(s0)
  li gp, 600 + \number
  j fail
  .endm

  KIND 0, 0x00000000                           # all zeros
  KIND 1, 0x34059573                           # CSRRW
  KIND 2, (0x060 << 7) | 0x0B                  # custom-0 FUNC 3
  KIND 3, (1 << 30) | 0x0B                     # custom-0 bit 30
  KIND 4, (7 << 12) | 0x2B                     # custom-1 funct3 7
  KIND 5, (10 << 15) | 0x2B                    # LP.SETUP with a body of 0
  KIND 6, 0x02B50533                           # MUL
  KIND 7, 0x30200073                           # MRET
  KIND 8, 0x0000007F                           # reserved opcode
  KIND 9, 0x00004501                           # compressed
  KIND 10, 0x0005B503                          # LD
  KIND 11, 0x02051513                          # SLLI by 32
  KIND 12, 0x0000200F                          # MISC-MEM funct3 2
  KIND 13, 0x00051067                          # JALR funct3 1
  KIND 14, 0x00002063                          # BRANCH funct3 2
  KIND 15, 0x00003023                          # SD
  KIND 16, 0x40B57533                          # AND with funct7 0x20
  KIND 17, 0x000000F3                          # ECALL with rd 1

  FAIL_HANDLER

  .data
entry:
  .word kind0, kind1, kind2, kind3, kind4, kind5, kind6, kind7, kind8
  .word kind9, kind10, kind11, kind12, kind13, kind14, kind15, kind16, kind17
illegal_pc:
  .word kind0, kind1, kind2, kind3, kind4, kind5, kind6, kind7, kind8
  .word kind9, kind10, kind11, kind12, kind13, kind14, kind15, kind16, kind17
