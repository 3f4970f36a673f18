  .include "macros.inc"

  .equ PASS_COUNT, 0x1100

  .text
  .globl _start
_start:
  li s0, PASS_COUNT
  lw a0, 0(s0)
  addi a1, a0, 1
  sw a1, 0(s0)
  bnez a0, second

  li a2, 0
  li a3, 0
  li t0, 1000000
  LPSETUP 0, t0, 3
body:
  addi a2, a2, 1
  sw a2, 4(s0)
  addi a3, a3, 1

# Reached once the body has run on the second pass only: a stale loop would go back.
  lw a0, 0(s0)
  li a1, 2
  li gp, 700
  bne a0, a1, fail
  CHECK a2, 1
  CHECK a3, 1
  PASS

second:
  li a2, 0
  li a3, 0
  j body

  FAIL_HANDLER
