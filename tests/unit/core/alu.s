  .include "macros.inc"

  .text
  .globl _start
_start:

# REGISTER-REGISTER
  li a0, 0x12345678
  li a1, 0x0F0F0F0F
  add a2, a0, a1
  CHECK a2, 0x21436587
  sub a2, a0, a1
  CHECK a2, 0x03254769
  sub a2, a1, a0
  CHECK a2, 0xFCDAB897
  xor a2, a0, a1
  CHECK a2, 0x1D3B5977
  or a2, a0, a1
  CHECK a2, 0x1F3F5F7F
  and a2, a0, a1
  CHECK a2, 0x02040608

  li a3, -5
  li a4, 3
  slt a2, a3, a4
  CHECK a2, 1
  slt a2, a4, a3
  CHECK a2, 0
  sltu a2, a3, a4
  CHECK a2, 0
  sltu a2, a4, a3
  CHECK a2, 1
  slt a2, a4, a4
  CHECK a2, 0
  li a5, 0x80000000
  li a6, 0x7FFFFFFF
  slt a2, a5, a6
  CHECK a2, 1
  sltu a2, a5, a6
  CHECK a2, 0

# SHIFTS
  li a0, 0x80000001
  li a1, 4
  sll a2, a0, a1
  CHECK a2, 0x00000010
  srl a2, a0, a1
  CHECK a2, 0x08000000
  sra a2, a0, a1
  CHECK a2, 0xF8000000
  li a1, 0xFFFFFFE1
  sll a2, a0, a1
  CHECK a2, 0x00000002
  sra a2, a0, a1
  CHECK a2, 0xC0000000
  li a1, 31
  srl a2, a0, a1
  CHECK a2, 1
  sra a2, a0, a1
  CHECK a2, 0xFFFFFFFF
  sll a2, a0, a1
  CHECK a2, 0x80000000
  sll a2, a0, zero
  CHECK a2, 0x80000001
  slli a2, a0, 7
  CHECK a2, 0x00000080
  srli a2, a0, 3
  CHECK a2, 0x10000000
  srai a2, a0, 3
  CHECK a2, 0xF0000000
  li a3, 0x40000000
  srai a2, a3, 30
  CHECK a2, 1

# IMMEDIATES
  li a0, 100
  addi a2, a0, -101
  CHECK a2, 0xFFFFFFFF
  addi a2, a0, 2047
  CHECK a2, 2147
  addi a2, a0, -2048
  CHECK a2, -1948
  slti a2, a0, 101
  CHECK a2, 1
  slti a2, a0, -1
  CHECK a2, 0
  sltiu a2, a0, -1
  CHECK a2, 1
  sltiu a2, a0, 100
  CHECK a2, 0
  xori a2, a0, -1
  CHECK a2, 0xFFFFFF9B
  ori a2, a0, 0x700
  CHECK a2, 0x764
  andi a2, a0, 0x0F0
  CHECK a2, 0x060
  lui a2, 0xABCDE
  CHECK a2, 0xABCDE000
  lui a2, 0xFFFFF
  addi a2, a2, 0x7FF
  CHECK a2, 0xFFFFF7FF

# AUIPC
here:
  auipc a2, 0
  CHECK_SYM a2, here
there:
  auipc a2, 0x12345
  CHECK_SYM a2, there + 0x12345000

# X0
  addi zero, zero, 55
  CHECK zero, 0
  li a0, 9
  add zero, a0, a0
  add a2, zero, a0
  CHECK a2, 9

# FORWARDING DISTANCES 1 TO 5
  li a0, 1
  addi a0, a0, 1
  addi a0, a0, 1
  addi a0, a0, 1
  CHECK a0, 4

  li a1, 10
  nop
  add a2, a1, a1
  CHECK a2, 20

  li a1, 11
  nop
  nop
  add a2, a1, a1
  CHECK a2, 22

  li a1, 12
  nop
  nop
  nop
  add a2, a1, a1
  CHECK a2, 24

  li a1, 13
  nop
  nop
  nop
  nop
  add a2, a1, a1
  CHECK a2, 26

# TWO SOURCES FROM TWO STAGES, AND THE YOUNGEST WRITER WINS
  addi a0, zero, 100
  addi a1, zero, 23
  addi a3, zero, 5
  sub a2, a0, a1
  CHECK a2, 77
  sub a2, a3, a0
  CHECK a2, -95
  addi a4, zero, 1
  addi a4, zero, 2
  addi a4, zero, 3
  add a2, a4, a4
  CHECK a2, 6

# A LONG DEPENDENT CHAIN
  li s0, 1
  add s1, s0, s0
  add s2, s1, s0
  add s3, s2, s1
  add s4, s3, s2
  add s5, s4, s3
  add s6, s5, s4
  add s7, s6, s5
  sub s8, s7, s0
  xor s9, s8, s7
  CHECK s7, 34
  CHECK s8, 33
  CHECK s9, 3

  PASS

  FAIL_HANDLER
