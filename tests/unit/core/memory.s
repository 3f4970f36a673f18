  .include "macros.inc"

  .text
  .globl _start
_start:
  la s0, table
  li s1, 0x1100                                # scratch area

# LOADS FROM THE DATA IMAGE
  lw a0, 0(s0)
  CHECK a0, 0x8281807F
  lw a0, 4(s0)
  CHECK a0, 0xF00D7FFF
  lb a0, 0(s0)
  CHECK a0, 0x7F
  lb a0, 1(s0)
  CHECK a0, 0xFFFFFF80
  lb a0, 2(s0)
  CHECK a0, 0xFFFFFF81
  lb a0, 3(s0)
  CHECK a0, 0xFFFFFF82
  lbu a0, 1(s0)
  CHECK a0, 0x80
  lbu a0, 7(s0)
  CHECK a0, 0xF0
  lb a0, 5(s0)
  CHECK a0, 0x7F
  lh a0, 0(s0)
  CHECK a0, 0xFFFF807F
  lh a0, 2(s0)
  CHECK a0, 0xFFFF8281
  lhu a0, 2(s0)
  CHECK a0, 0x8281
  lh a0, 4(s0)
  CHECK a0, 0x7FFF
  lhu a0, 6(s0)
  CHECK a0, 0xF00D
  lw a0, 8(s0)
  CHECK a0, 0x11223344
  lw a0, 12(s0)
  CHECK a0, 0x55667788

# ALIGNED DOWN TO THE SIZE
  lw a0, 1(s0)
  CHECK a0, 0x8281807F
  lw a0, 7(s0)
  CHECK a0, 0xF00D7FFF
  lh a0, 3(s0)
  CHECK a0, 0xFFFF8281
  lhu a0, 5(s0)
  CHECK a0, 0x7FFF

# BYTE AND HALFWORD STORES
  li a1, 0xA1B2C3D4
  sw zero, 0(s1)
  sw zero, 4(s1)
  sb a1, 0(s1)
  sb a1, 2(s1)
  lw a0, 0(s1)
  CHECK a0, 0x00D400D4
  li a2, 0x99
  sb a2, 7(s1)
  lw a0, 4(s1)
  CHECK a0, 0x99000000
  lw a0, 0(s1)
  CHECK a0, 0x00D400D4
  sh a1, 4(s1)
  lw a0, 4(s1)
  CHECK a0, 0x9900C3D4
  sh a1, 2(s1)
  lw a0, 0(s1)
  CHECK a0, 0xC3D400D4
  sh a2, 7(s1)                                 # aligned down to 6
  lw a0, 4(s1)
  CHECK a0, 0x0099C3D4
  sw a1, 11(s1)                                # aligned down to 8
  lw a0, 8(s1)
  CHECK a0, 0xA1B2C3D4
  lw a0, 4(s1)
  CHECK a0, 0x0099C3D4

# ADDRESS BITS ABOVE 11 ARE IGNORED
  li a3, 0x5A5A0001
  sw a3, 0x120(zero)
  li a4, 0x1120
  lw a0, 0(a4)
  CHECK a0, 0x5A5A0001
  li a4, 0x7120
  lw a0, 0(a4)
  CHECK a0, 0x5A5A0001

# LOAD-USE AT DISTANCES 1, 2 AND 3
  lw a0, 8(s0)
  addi a0, a0, 1
  CHECK a0, 0x11223345
  lw a0, 8(s0)
  nop
  addi a0, a0, 2
  CHECK a0, 0x11223346
  lw a0, 8(s0)
  nop
  nop
  addi a0, a0, 3
  CHECK a0, 0x11223347
  lw a0, 8(s0)
  lw a5, 12(s0)
  add a6, a0, a5
  CHECK a6, 0x6688AACC
  lb a0, 1(s0)
  sub a6, zero, a0
  CHECK a6, 0x80

# LOADED VALUE STORED AT ONCE
  lw a0, 12(s0)
  sw a0, 16(s1)
  lw a6, 16(s1)
  CHECK a6, 0x55667788
  lhu a0, 6(s0)
  sh a0, 18(s1)
  lw a6, 16(s1)
  CHECK a6, 0xF00D7788

# POINTER CHASING
  la a0, chain
  lw a0, 0(a0)
  lw a0, 0(a0)
  lw a0, 0(a0)
  lw a6, 4(a0)
  CHECK a6, 0xC0FFEE

# STORE THEN LOAD, BACK TO BACK
  li a1, 123
  sw a1, 20(s1)
  lw a0, 20(s1)
  addi a1, a1, 1
  sw a1, 20(s1)
  lw a2, 20(s1)
  CHECK a0, 123
  CHECK a2, 124

# LOAD INTO A BRANCH AND A STORE ADDRESS
  lw a0, 8(s0)
  li a1, 0x11223344
  bne a0, a1, wrong
  li a2, 0x1108
  sw a2, 24(s1)
  lw a3, 24(s1)
  sw a1, 4(a3)
  lw a0, 12(s1)
  CHECK a0, 0x11223344

  PASS

wrong:
  li gp, 999
  j fail

  FAIL_HANDLER

  .data
table:
  .word 0x8281807F
  .word 0xF00D7FFF
  .word 0x11223344
  .word 0x55667788
chain:
  .word chain + 8
  .word 0
  .word chain + 16
  .word 0
  .word chain + 24
  .word 0
  .word 0
  .word 0xC0FFEE
