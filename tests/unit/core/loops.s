  .include "macros.inc"

  .text
  .globl _start
_start:
  EXPECT RES_STEPS, 107
  EXPECT RES_STEP_SUM, 251
  EXPECT RES_RUN, 40
  la s0, words
  li s1, 0x1100

# THREE-INSTRUCTION BODY
  li a0, 0
  li a1, 0
  li t0, 5
  LPSETUP 0, t0, 3
  addi a0, a0, 1
  addi a1, a1, 2
  addi a2, a1, 0
  CHECK a0, 5
  CHECK a1, 10
  CHECK a2, 10

# ONE-INSTRUCTION BODY
  li a0, 0
  li t0, 10
  LPSETUP 0, t0, 1
  addi a0, a0, 3
  CHECK a0, 30

# COUNT 1 AND COUNT 0
  li a0, 0
  li t0, 1
  LPSETUP 1, t0, 2
  addi a0, a0, 1
  addi a0, a0, 1
  CHECK a0, 2
  li a0, 0
  LPSETUP 0, zero, 1
  addi a0, a0, 1
  CHECK a0, 1

# NESTED
  li a1, 0
  li a2, 0
  li t0, 3
  li t1, 4
  LPSETUP 1, t0, 3
  LPSETUP 0, t1, 1
  addi a1, a1, 1
  addi a2, a2, 1
  CHECK a1, 12
  CHECK a2, 3

# NESTED, INNER COUNT 1
  li a1, 0
  li a2, 0
  li t0, 4
  li t1, 1
  LPSETUP 1, t0, 4
  LPSETUP 0, t1, 2
  addi a1, a1, 1
  addi a1, a1, 1
  addi a2, a2, 1
  CHECK a1, 8
  CHECK a2, 4

# LOAD AT THE LOOP END, USED RIGHT AFTER THE LOOP-BACK
  li a0, 0
  li a3, 0
  mv a4, s0
  li t0, 6
  LPSETUP 0, t0, 3
  add a3, a3, a0
  addi a4, a4, 4
  lw a0, -4(a4)
  add a3, a3, a0
  CHECK a3, 21

# STORE AT THE LOOP END
  li a0, 7
  mv a4, s1
  li t0, 4
  LPSETUP 0, t0, 3
  addi a0, a0, 1
  addi a4, a4, 4
  sw a0, -4(a4)
  lw a5, 0(s1)
  CHECK a5, 8
  lw a5, 12(s1)
  CHECK a5, 11
  lw a5, 16(s1)
  CHECK a5, 0

# BRANCH INSIDE THE BODY
  li a0, 0
  li a1, 0
  li t0, 6
  LPSETUP 0, t0, 5
  addi a0, a0, 1
  andi a2, a0, 1
  bnez a2, 1f
  addi a1, a1, 10
1:
  addi a1, a1, 1
  CHECK a1, 36

# BREAK OUT OF A LOOP
  li a0, 0
  li a5, 5
  li t0, 100
  LPSETUP 0, t0, 3
  addi a0, a0, 1
  beq a0, a5, 2f
  nop
2:
  CHECK a0, 5

# COUNT FROM A LOAD, FORWARDED INTO LP.SETUP
  li a0, 0
  lw t0, 8(s0)
  LPSETUP 0, t0, 1
  addi a0, a0, 1
  CHECK a0, 3

# COUNT FROM A LOAD TWO AND THREE INSTRUCTIONS BACK
  li a0, 0
  lw t0, 8(s0)
  nop
  LPSETUP 0, t0, 1
  addi a0, a0, 1
  lw t0, 8(s0)
  nop
  nop
  LPSETUP 0, t0, 1
  addi a0, a0, 1
  CHECK a0, 6

# STEP RATE: 40 + 40 + 3 x 9 steps
  li t0, 40
  LPSETUP 0, t0, 1
  STEP 0x001
  li t0, 20
  LPSETUP 0, t0, 2
  STEP 0x002
  STEP 0x003
  li t0, 3
  li t1, 8
  LPSETUP 1, t0, 3
  LPSETUP 0, t1, 1
  STEP 0x004
  STEP 0x005

  PASS

  FAIL_HANDLER

  .data
words:
  .word 1, 2, 3, 4, 5, 6, 7, 8
