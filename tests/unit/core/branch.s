  .include "macros.inc"

  .text
  .globl _start
_start:
  li s0, 0                                     # wrong-path marker, must stay 0
  li a0, -1
  li a1, 1
  li a2, 0x80000000
  li a3, 1

# TAKEN
  beq a1, a3, 1f
  addi s0, s0, 1
1:
  bne a0, a1, 1f
  addi s0, s0, 1
1:
  blt a0, a1, 1f
  addi s0, s0, 1
1:
  blt a2, a0, 1f
  addi s0, s0, 1
1:
  bge a1, a0, 1f
  addi s0, s0, 1
1:
  bge a1, a3, 1f
  addi s0, s0, 1
1:
  bltu a1, a0, 1f
  addi s0, s0, 1
1:
  bltu a1, a2, 1f
  addi s0, s0, 1
1:
  bgeu a0, a1, 1f
  addi s0, s0, 1
1:
  bgeu a3, a1, 1f
  addi s0, s0, 1
1:
  CHECK s0, 0

# NOT TAKEN
  li s1, 0
  beq a0, a1, 2f
  addi s1, s1, 1
  bne a1, a3, 2f
  addi s1, s1, 1
  blt a1, a0, 2f
  addi s1, s1, 1
  blt a1, a1, 2f
  addi s1, s1, 1
  bge a0, a1, 2f
  addi s1, s1, 1
  bge a2, a0, 2f
  addi s1, s1, 1
  bltu a0, a1, 2f
  addi s1, s1, 1
  bltu a3, a1, 2f
  addi s1, s1, 1
  bgeu a1, a0, 2f
  addi s1, s1, 1
  bgeu a1, a2, 2f
  addi s1, s1, 1
2:
  CHECK s1, 10

# OPERANDS FORWARDED INTO THE COMPARE
  li a4, 7
  addi a5, a4, 1
  beq a5, a4, wrong
  addi a4, a4, 1
  beq a5, a4, 3f
  j wrong
3:
  addi a6, zero, 3
  nop
  bne a6, a6, wrong

# BACKWARD LOOP
  li a4, 0
  li a5, 5
4:
  addi a4, a4, 2
  addi a5, a5, -1
  bnez a5, 4b
  CHECK a4, 10

# BRANCH RIGHT AFTER BRANCH
  li a5, 0
  beq zero, zero, 5f
  beq zero, zero, wrong
5:
  bne zero, zero, wrong
  beq zero, zero, 6f
  addi s0, s0, 1
6:
  CHECK s0, 0

# JAL
  jal ra, 7f
link1:
  j wrong
7:
  CHECK_SYM ra, link1
  jal zero, 8f
  addi s0, s0, 1
  addi s0, s0, 1
8:
  CHECK s0, 0

# JALR
  la a4, 9f
  jalr ra, 0(a4)
link2:
  j wrong
9:
  CHECK_SYM ra, link2
  la a4, 10f - 8
  jalr zero, 8(a4)
  addi s0, s0, 1
10:
  la a4, 11f
  addi a4, a4, 1                               # bit 0 of the target is cleared
  jalr ra, a4
  addi s0, s0, 1
11:
  CHECK s0, 0

# JALR THROUGH A FORWARDED AND A LOADED REGISTER
  la a4, 12f
  addi a4, a4, 0
  jalr zero, 0(a4)
  j wrong
12:
  la a4, pointer
  lw a5, 0(a4)
  jalr zero, 0(a5)
  j wrong
13:
  lw a5, 4(a4)
  nop
  jalr ra, 4(a5)
  j wrong
14:
  CHECK s0, 0

# LOADED OPERANDS AT DISTANCES 1 TO 4
  la a4, values
  li a3, 5
  lw a5, 0(a4)
  bne a5, a3, wrong
  lw a5, 0(a4)
  nop
  beq a3, a5, 15f
  j wrong
15:
  lw a5, 4(a4)
  nop
  nop
  blt a5, zero, 16f
  j wrong
16:
  lw a5, 4(a4)
  nop
  nop
  nop
  bltu a5, a3, wrong
  lw a5, 0(a4)
  lw a6, 4(a4)
  blt a6, a5, 17f
  j wrong
17:
  lw a5, 8(a4)
  nop
  nop
  jalr zero, 0(a5)
  j wrong
18:
  lw a5, 12(a4)
  nop
  nop
  nop
  jalr ra, 4(a5)
  j wrong
19:
  CHECK_SYM ra, 19b - 4
  CHECK s0, 0

# CALL AND RETURN
  li a0, 0
  call function
  call function
  CHECK a0, 6

  PASS

function:
  addi a0, a0, 3
  ret

wrong:
  li gp, 999
  j fail

  FAIL_HANDLER

  .data
pointer:
  .word 13b
  .word 14b - 4
values:
  .word 5
  .word -3
  .word 18b
  .word 19b - 4
