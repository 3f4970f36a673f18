.include "isp.inc"

.equ KERNEL_SHIFTS, 16                 # kernel blocks, shift 0 to 15

# Register use across the programs:
#   gp  0x1000, the data memory        s0  W            s1  H
#   s2  line                           s3  quads - 1    s4  line handler
#   s5  window radius in lines         s6  slot mask    s7  frame start pending
#   s8 to s10 handler state            s11 return from frame
# Links: ra from frame to a handler, t5 to a helper, t4 to a step block.

    .text
    .globl _start
_start:
    li gp, 0x1000
    lw t0, 0(gp)
    li t1, 8
    bgeu t0, t1, halt
    slli t0, t0, 2
    la t1, dispatch
    add t1, t1, t0
    jr t1
dispatch:
    j prog_bilinear
    j prog_median
    j prog_kernel
    j prog_dpc
    j prog_blcwb
    j prog_chue
    j prog_stats
    j prog_selftest
halt:
    ebreak

# ---------------------------------------------------------------------------
# COMMON SET-UP, a0 = RING value
setup:
    pcfg RING, a0
    lw s0, 4(gp)
    lw s1, 8(gp)
    srli s3, s0, 2
    addi s3, s3, -1

    # both address generators wrap at the line end
    srli t0, s0, 2
    li t1, 1
    pcfg AGU0 + 0, zero
    pcfg AGU0 + 1, zero
    pcfg AGU0 + 2, t0
    pcfg AGU0 + 3, t1
    pcfg AGU1 + 0, zero
    pcfg AGU1 + 1, zero
    pcfg AGU1 + 2, t0
    pcfg AGU1 + 3, t1

    # clear the statistics accumulators
    prd t0, STATC0
    prd t0, STATC1
    prd t0, STATC2
    prd t0, STATC3

    # constant coefficients
    li t0, 1
    pcoef C_P1, t0
    li t0, 2
    pcoef C_P2, t0
    li t0, 4
    pcoef C_P4, t0
    li t0, -1
    pcoef C_M1, t0
    li t0, -2
    pcoef C_M2, t0
    li t0, -4
    pcoef C_M4, t0

    # every lane of every entry to zero
    li t1, 0xFFFFF
    li t2, OP_ZERO << 10
    li t3, 8
    li t0, 1 << 20
1:  ptab t1, t2
    add t1, t1, t0
    addi t3, t3, -1
    bnez t3, 1b

    li s7, 1
    jr t6

# one step-table write, a0 = entry 30:28, lane groups 27:24, pixels 23:20,
# fields 19:0. Bit 31 also writes the twin entry (6 - entry) with the pixels
# of the quad swapped, which serves the other line parity of a Bayer pattern.
# Entries 0 to 2 then give R, G and B of a red line and 6 to 4 their twins
# on a blue line, so that 4 to 6 are R, G and B there.
ptab_put:
    slli t1, a0, 12
    srli t1, t1, 12
    srli t0, a0, 28
    andi t0, t0, 7
    srli t2, a0, 20
    andi t2, t2, 15
1:  srli t3, a0, 24
    andi t3, t3, 15
    slli a1, t0, 20
    mv a2, t2
2:  andi t6, t3, 1
    beqz t6, 3f
    or a1, a1, a2
3:  slli a2, a2, 4
    srli t3, t3, 1
    bnez t3, 2b
    ptab a1, t1
    bgez a0, 4f
    slli a0, a0, 1
    srli a0, a0, 1
    neg t0, t0
    addi t0, t0, 6
    slli a2, t2, 1
    srli t2, t2, 1
    or t2, t2, a2
    andi t2, t2, 15
    j 1b
4:  jr t5

# ROWMAP for centre line a0, radius s5, slot base a4: rows outside the radius repeat
# the outermost row, lines outside the frame are mirrored without the edge line
rowmap:
    li a5, 0
    li a6, 0
    li a7, -2
    neg t2, s5
1:  mv t0, a7
    bge t0, t2, 2f
    mv t0, t2
2:  bge s5, t0, 3f
    mv t0, s5
3:  add t0, t0, a0
    bgez t0, 4f
    neg t0, t0
4:  blt t0, s1, 5f
    slli t1, s1, 1
    addi t1, t1, -2
    sub t0, t1, t0
5:  and t0, t0, s6
    add t0, t0, a4
    sll t0, t0, a6
    or a5, a5, t0
    addi a6, a6, 3
    addi a7, a7, 1
    li t1, 3
    blt a7, t1, 1b
    mv a0, a5
    jr t5

# FREE the slots of lines a0 to a1 (a0 clipped at 0), slot base a4
freelines:
    bgez a0, 1f
    li a0, 0
1:  li a5, 0
    blt a1, a0, 3f
2:  and t0, a0, s6
    add t0, t0, a4
    li t1, 1
    sll t1, t1, t0
    or a5, a5, t1
    addi a0, a0, 1
    bge a1, a0, 2b
3:  pcfg FREE, a5
    jr t5

# single-block line: s8 = block entry, falls through into emit
line_one:
    mv a1, s8
    mv a3, s7
    li s7, 0
    mv t5, ra

# one line pass: a1 = block entry, a3 = frame start
# The frame's SOF goes on the load-left step, ahead of the block's LP.SETUP, so
# that the set-up never falls between the first two beats of the frame.
emit:
    mv a0, s3

# the same with a0 = steps in the block's loop
emit_steps:
    bnez a3, 1f
    pstep ld=LD_LEFT
    jalr t4, 0(a1)
    jr t5
1:  pstep ld=LD_LEFT, sof=1
    jalr t4, 0(a1)
    jr t5

# line loop over the frame for handler s4
frame:
    li s2, 0
1:  mv a0, s2
    li a4, 0
    jal t5, rowmap
    pcfg ROWMAP, a0
    jalr ra, 0(s4)

    # lines that no later output reads
    sub a0, s2, s5
    mv a1, a0
    addi t0, s1, -1
    bne s2, t0, 2f
    mv a1, t0
2:  li a4, 0
    jal t5, freelines

    addi s2, s2, 1
    blt s2, s1, 1b
    psync
    jr s11

# STATC0 + STATC2 to a0, STATC1 + STATC3 to a1
statpair:
    prd a0, STATC0
    prd t0, STATC2
    add a0, a0, t0
    prd a1, STATC1
    prd t0, STATC3
    add a1, a1, t0
    jr t5

# ---------------------------------------------------------------------------
# PROGRAM 0, BILINEAR DEMOSAIC
prog_bilinear:
    li a0, 0
    jal t6, setup

    # R, G and B in entries 0 to 2 on red lines and 4 to 6 on blue lines, in
    # plane order, since the entry moves on by one with each pass of a line
    lane 0 | 8, J_EVEN, K_0, OP_PASSA, T_C, T_NONE, C_P4
    lane 0 | 8, J_ODD, K_0, OP_ADD, T_L, T_R, C_P2
    lane 1 | 8, J_EVEN, K_0, OP_ADD, T_L, T_R, C_P1
    lane 1 | 8, J_EVEN, K_1, OP_ADD, T_U, T_D, C_P1
    lane 1 | 8, J_ODD, K_0, OP_PASSA, T_C, T_NONE, C_P4
    lane 2 | 8, J_EVEN, K_0, OP_ADD, T_UL, T_UR, C_P1
    lane 2 | 8, J_EVEN, K_1, OP_ADD, T_DL, T_DR, C_P1
    lane 2 | 8, J_ODD, K_0, OP_ADD, T_U, T_D, C_P2

    # one loop of 3 x quads - 1 steps and the last quad of plane B
    slli s9, s3, 1
    add s9, s9, s3
    addi s9, s9, 2
    li s5, 1
    li s6, 7
    la s4, line_bilinear
    jal s11, frame
    ebreak

line_bilinear:
    andi t0, s2, 1
    neg t0, t0
    andi t0, t0, 16
    la a1, plane_blocks
    add a1, a1, t0
    mv a3, s7
    li s7, 0
    mv a0, s9
    mv t5, ra
    j emit_steps

# ---------------------------------------------------------------------------
# PROGRAM 1, 3X3 MEDIAN
prog_median:
    li a0, 0
    jal t6, setup
    la s8, med_block
    li s5, 1
    li s6, 7
    la s4, line_one
    jal s11, frame
    ebreak

# ---------------------------------------------------------------------------
# PROGRAM 2, 3X3 KERNEL, COEFFICIENTS 0 TO 8 FROM THE HOST, SHIFT AT 0x01C
prog_kernel:
    li a0, 0
    jal t6, setup

    # one kernel row a step, one tap a lane group
    lane 0, J_ALL, K_0, OP_PASSA, T_UL, T_NONE, 0
    lane 0, J_ALL, K_1, OP_PASSA, T_U, T_NONE, 1
    lane 0, J_ALL, K_2, OP_PASSA, T_UR, T_NONE, 2
    lane 1, J_ALL, K_0, OP_PASSA, T_L, T_NONE, 3
    lane 1, J_ALL, K_1, OP_PASSA, T_C, T_NONE, 4
    lane 1, J_ALL, K_2, OP_PASSA, T_R, T_NONE, 5
    lane 2, J_ALL, K_0, OP_PASSA, T_DL, T_NONE, 6
    lane 2, J_ALL, K_1, OP_PASSA, T_D, T_NONE, 7
    lane 2, J_ALL, K_2, OP_PASSA, T_DR, T_NONE, 8

    # block of the shift, 32 bytes each
    lw t0, 0x1C(gp)
    andi t0, t0, KERNEL_SHIFTS - 1
    slli t1, t0, 5
    la s8, kern_blocks
    add s8, s8, t1
    li s5, 1
    li s6, 7
    la s4, line_one
    jal s11, frame
    ebreak

# ---------------------------------------------------------------------------
# PROGRAM 3, DEFECT CORRECTION, THRESHOLD AT 0x020
prog_dpc:
    li a0, 0
    jal t6, setup
    lw t0, 0x20(gp)
    pcfg THRESH, t0
    la s8, dpc_block
    li s5, 2
    li s6, 7
    la s4, line_one
    jal s11, frame
    ebreak

# ---------------------------------------------------------------------------
# PROGRAM 4, BLACK LEVEL AND WHITE BALANCE, GRAY-WORLD GAINS FOR THE NEXT FRAME
prog_blcwb:
    li a0, 0
    jal t6, setup
    lw t0, 0x0C(gp)
    pcfg K0, t0
    lw t0, 0x10(gp)
    pcoef C_GAIN_R, t0
    lw t0, 0x14(gp)
    pcoef C_GAIN_G, t0
    lw t0, 0x18(gp)
    pcoef C_GAIN_B, t0

    # (raw - black) x gain, entry = line parity
    lane 0, J_EVEN, K_0, OP_SUB, T_C, T_K0, C_GAIN_R, 0
    lane 0, J_ODD, K_0, OP_SUB, T_C, T_K0, C_GAIN_G, 0
    lane 1, J_EVEN, K_0, OP_SUB, T_C, T_K0, C_GAIN_G, 0
    lane 1, J_ODD, K_0, OP_SUB, T_C, T_K0, C_GAIN_B, 0

    sw zero, 0x100(gp)
    sw zero, 0x104(gp)
    sw zero, 0x108(gp)
    li s5, 0
    li s6, 7
    la s4, line_blcwb
    jal s11, frame

    # gray world: red and blue gains move their means to the green mean
    lw t0, 0x104(gp)
    srli s8, t0, 1
    lw t0, 0x14(gp)
    sw t0, 0x110(gp)
    lw a1, 0x100(gp)
    lw a2, 0x10(gp)
    jal t5, wb_gain
    sw a0, 0x10C(gp)
    lw a1, 0x108(gp)
    lw a2, 0x18(gp)
    jal t5, wb_gain
    sw a0, 0x114(gp)
    ebreak

line_blcwb:
    andi t0, s2, 1
    neg t0, t0
    andi t0, t0, 16
    la a1, blc_blocks
    add a1, a1, t0
    mv a3, s7
    li s7, 0
    jal t5, emit

    # the line's sums must have reached the accumulators
    psync
    jal t5, statpair
    andi t0, s2, 1
    bnez t0, 1f
    lw t1, 0x100(gp)
    add t1, t1, a0
    sw t1, 0x100(gp)
    lw t1, 0x104(gp)
    add t1, t1, a1
    sw t1, 0x104(gp)
    ret
1:  lw t1, 0x104(gp)
    add t1, t1, a0
    sw t1, 0x104(gp)
    lw t1, 0x108(gp)
    add t1, t1, a1
    sw t1, 0x108(gp)
    ret

# new gain in a0 from the green target s8, the channel sum a1 and its gain a2
wb_gain:
    li t3, 0xFFFF
    beqz a1, 3f
    srli t0, s8, 4
    bgeu t0, a1, 3f

    # (s8 << 12) / a1, restoring division over 44 dividend bits
    li t0, 0
    li t3, 0
    li t1, 43
1:  addi t2, t1, -12
    li a3, 0
    bltz t2, 2f
    srl a3, s8, t2
    andi a3, a3, 1
2:  srli a4, t0, 31
    slli t0, t0, 1
    or t0, t0, a3
    slli t3, t3, 1
    bnez a4, 4f
    bltu t0, a1, 5f
4:  sub t0, t0, a1
    ori t3, t3, 1
5:  addi t1, t1, -1
    bgez t1, 1b

    # gain x ratio in 4.12, rounded, at most 0xFFFF
3:  slli a2, a2, 16
    srli a2, a2, 16
    li a0, 0
    li t1, 16
6:  andi t2, a2, 1
    beqz t2, 7f
    add a0, a0, t3
7:  slli t3, t3, 1
    srli a2, a2, 1
    addi t1, t1, -1
    bnez t1, 6b
    li t2, 2048
    add a0, a0, t2
    srli a0, a0, 12
    li t2, 0xFFFF
    bgeu t2, a0, 8f
    mv a0, t2
8:  jr t5

# ---------------------------------------------------------------------------
# PROGRAM 5, CONSTANT-HUE DEMOSAIC
# Pass 1 writes a plane into slots 4 to 7 in offset binary: 32768 + green at
# green sites, 32768 + interpolated green - raw elsewhere. Pass 2 reads its
# 3x3 neighbourhood with the raw line in window row 4 and sends R, G and B in
# one loop. The input ring is slots 0 to 3. Pass 1 of the next line runs
# between image lines.
prog_chue:
    li a0, 4 << 4
    jal t6, setup
    li t0, 32768
    pcfg K1, t0

    # pass 1 on red lines (entry 3) and on blue lines (7)
    lane 3, J_EVEN, K_0, OP_ADD, T_L, T_R, C_P1
    lane 3, J_EVEN, K_1, OP_ADD, T_U, T_D, C_P1
    lane 3, J_EVEN, K_2, OP_SUB, T_C, T_K1, C_M4
    lane 3, J_ODD, K_0, OP_ADD, T_C, T_K1, C_P4
    lane 7, J_ODD, K_0, OP_ADD, T_L, T_R, C_P1
    lane 7, J_ODD, K_1, OP_ADD, T_U, T_D, C_P1
    lane 7, J_ODD, K_2, OP_SUB, T_C, T_K1, C_M4
    lane 7, J_EVEN, K_0, OP_ADD, T_C, T_K1, C_P4

    # pass 2: R, G, B of red lines in entries 0 to 2, their twins on blue
    # lines in 6, 5, 4. The other colour at a red or blue site is the centre
    # plane value plus the raw pixel (tap T_D2, window row 4), less the mean
    # of the four diagonal plane values.
    lane 0 | 8, J_EVEN, K_0, OP_ADD, T_L, T_R, C_P1
    lane 0 | 8, J_EVEN, K_1, OP_ADD, T_U, T_D, C_P1
    lane 0 | 8, J_EVEN, K_2, OP_PASSA, T_C, T_NONE, C_M4
    lane 0 | 8, J_ODD, K_0, OP_PASSA, T_C, T_NONE, C_P4
    lane 0 | 8, J_ODD, K_1, OP_ADD, T_L, T_R, C_M2
    lane 1 | 8, J_EVEN, K_0, OP_ADD, T_L, T_R, C_P1
    lane 1 | 8, J_EVEN, K_1, OP_ADD, T_U, T_D, C_P1
    lane 1 | 8, J_EVEN, K_2, OP_PASSB, T_NONE, T_K1, C_M4
    lane 1 | 8, J_ODD, K_0, OP_SUB, T_C, T_K1, C_P4
    lane 2 | 8, J_EVEN, K_0, OP_ADD, T_C, T_D2, C_P4
    lane 2 | 8, J_EVEN, K_1, OP_ADD, T_UL, T_UR, C_M1
    lane 2 | 8, J_EVEN, K_2, OP_ADD, T_DL, T_DR, C_M1
    lane 2 | 8, J_ODD, K_0, OP_PASSA, T_C, T_NONE, C_P4
    lane 2 | 8, J_ODD, K_1, OP_ADD, T_U, T_D, C_M2

    slli s9, s3, 1
    add s9, s9, s3
    addi s9, s9, 2
    li s5, 1
    li s6, 3
    li s2, 0

    # pass 1 of line s2 into plane slot 4 + (s2 mod 4)
chue_line:
    bge s2, s1, 1f
    andi t0, s2, 3
    addi t0, t0, 4 + (1 << 4)
    pcfg RESULT, t0
    mv a0, s2
    li a4, 0
    jal t5, rowmap
    pcfg ROWMAP, a0
    andi t0, s2, 1
    neg t0, t0
    andi t0, t0, 16
    la a1, chue1_blocks
    add a1, a1, t0
    li a3, 0
    jal t5, emit
    psync

    # pass 2 of line s2 - 1: planes in rows 0 to 3, its raw line in row 4
1:  beqz s2, 3f
    addi s8, s2, -1
    mv a0, s8
    li a4, 4
    jal t5, rowmap
    slli a0, a0, 20
    srli a0, a0, 20
    andi t0, s8, 3
    slli t0, t0, 12
    or a0, a0, t0
    pcfg ROWMAP, a0
    andi t0, s8, 1
    neg t0, t0
    andi t0, t0, 16
    la a1, plane_blocks
    add a1, a1, t0
    mv a3, s7
    li s7, 0
    mv a0, s9
    jal t5, emit_steps

    # the plane above and the raw line are read no more
    addi a0, s8, -1
    mv a1, a0
    addi t0, s1, -1
    bne s8, t0, 4f
    mv a1, t0
4:  li a4, 4
    jal t5, freelines
    mv a0, s8
    mv a1, s8
    li a4, 0
    jal t5, freelines

3:  addi s2, s2, 1
    bge s1, s2, chue_line
    ebreak

# ---------------------------------------------------------------------------
# PROGRAM 6, EXPOSURE ZONES AND FOCUS
# Zone sums of the raw pixels over a 4 x 4 grid at 0x100 (row major) and the
# focus sum |p(x) - p(x+2)| + |p(y) - p(y+2)| at 0x140. The raw frame is also
# passed to the output. W must be a multiple of 16 and H of 4.
prog_stats:
    li a0, 0
    jal t6, setup
    lane 0, J_ALL, K_0, OP_PASSA, T_C, T_NONE, C_P1
    lane 1, J_ALL, K_0, OP_ABSDIFF, T_C, T_R2, C_P1
    lane 1, J_ALL, K_1, OP_ABSDIFF, T_C, T_D2, C_P1

    addi t0, gp, 0x100
    li t1, 17
1:  sw zero, 0(t0)
    addi t0, t0, 4
    addi t1, t1, -1
    bnez t1, 1b

    srli s8, s0, 4
    li s9, 0
    srli s10, s1, 2
    li s5, 2
    li s6, 7
    la s4, line_stats
    jal s11, frame
    ebreak

line_stats:
    mv a0, s8
    beqz s7, 1f
    li s7, 0
    pstep ld=LD_LEFT, sof=1
    j 2f
1:  pstep ld=LD_LEFT
2:  lp_setup 0, a0, 1
    pstep ld=LD_LOAD, push=1, dst=TO_OUT | TO_STAT
    li a2, 0
    jal t5, zone_add

    mv a0, s8
    lp_setup 0, a0, 1
    pstep ld=LD_LOAD, push=1, dst=TO_OUT | TO_STAT
    li a2, 1
    jal t5, zone_add

    mv a0, s8
    lp_setup 0, a0, 1
    pstep ld=LD_LOAD, push=1, dst=TO_OUT | TO_STAT
    li a2, 2
    jal t5, zone_add

    # Skip the loop at W = 16, since LP.SETUP takes a count of 0 as 1.
    addi a0, s8, -1
    beqz a0, 3f
    lp_setup 0, a0, 1
    pstep ld=LD_LOAD, push=1, dst=TO_OUT | TO_STAT
3:  pstep ld=LD_RIGHT, push=1, dst=TO_OUT | TO_STAT, eol=1
    li a2, 3
    jal t5, zone_add

    # focus pass over the same line
    la a1, focus_block
    li a3, 0
    jal t5, emit
    psync
    jal t5, statpair
    add a0, a0, a1
    lw t0, 0x140(gp)
    add t0, t0, a0
    sw t0, 0x140(gp)

    addi s10, s10, -1
    bnez s10, 2f
    addi s9, s9, 1
    srli s10, s1, 2
2:  ret

# add the four accumulators into zone s9 x 4 + a2
zone_add:
    psync
    prd t0, STATC0
    prd t1, STATC1
    add t0, t0, t1
    prd t1, STATC2
    add t0, t0, t1
    prd t1, STATC3
    add t0, t0, t1
    slli t1, s9, 2
    add t1, t1, a2
    slli t1, t1, 2
    add t1, t1, gp
    lw t2, 0x100(t1)
    add t2, t2, t0
    sw t2, 0x100(t1)
    jr t5

# ---------------------------------------------------------------------------
# PROGRAM 7, CORE SELF-TEST, RESULT WORDS FROM 0x100, THEIR SUM LAST
.set result_offset, 0x100
.macro result reg
    sw \reg, result_offset(gp)
    .set result_offset, result_offset + 4
.endm

prog_selftest:
    # load-use: ALU, store data and branch right after the load
    li t0, 0x12345678
    sw t0, 0x200(gp)
    lw t1, 0x200(gp)
    addi t2, t1, 1
    result t2
    lw t1, 0x200(gp)
    sw t1, 0x204(gp)
    lw t3, 0x204(gp)
    li t4, 0xA5
    bne t3, t0, 1f
    li t4, 0x5A
1:  result t4

    # forwarding from EX, MEM and WB
    li a0, 5
    add a0, a0, a0
    slli a0, a0, 3
    xori a0, a0, 0x55
    addi a1, a0, -7
    nop
    sub a2, a1, a0
    nop
    nop
    add a3, a2, a1
    result a3

    # branches, bit n set when case n falls through
    li a0, 0
    li t0, -1
    li t1, 1
    beq t1, t1, 1f
    ori a0, a0, 0x01
1:  bne t1, t1, 1f
    ori a0, a0, 0x02
1:  blt t0, t1, 1f
    ori a0, a0, 0x04
1:  bge t0, t1, 1f
    ori a0, a0, 0x08
1:  bltu t0, t1, 1f
    ori a0, a0, 0x10
1:  bgeu t0, t1, 1f
    ori a0, a0, 0x20
1:  blt t1, t0, 1f
    ori a0, a0, 0x40
1:  bge t0, t0, 1f
    ori a0, a0, 0x80
1:  result a0

    # backward branch, seven turns
    li a0, 0
    li t0, 7
1:  addi a0, a0, 3
    addi t0, t0, -1
    bnez t0, 1b
    result a0

    # JAL and JALR: link values, targets, skipped instructions
    li a0, 0
    jal t0, 1f
jal_link:
    addi a0, a0, 1
1:  la t1, jal_link
    sub t0, t0, t1
    la t1, jalr_target - 4
    jalr t2, 5(t1)
jalr_link:
    addi a0, a0, 2
jalr_target:
    la t3, jalr_link
    sub t2, t2, t3
    jal ra, add_seven
    slli t0, t0, 8
    slli t2, t2, 16
    or a0, a0, t0
    or a0, a0, t2
    result a0

    # byte and halfword stores and loads
    li t0, 0x8899AABB
    sw t0, 0x208(gp)
    li t1, 0x11
    sb t1, 0x209(gp)
    li t1, 0x7F66
    sh t1, 0x20A(gp)
    lw t2, 0x208(gp)
    result t2
    lb t2, 0x208(gp)
    result t2
    lbu t2, 0x208(gp)
    result t2
    lh t2, 0x208(gp)
    result t2
    lb t2, 0x20B(gp)
    result t2
    li t1, 0x8001
    sh t1, 0x208(gp)
    lh t2, 0x208(gp)
    result t2
    lhu t2, 0x208(gp)
    result t2
    lbu t2, 0x209(gp)
    result t2
    lw t2, 0x208(gp)
    result t2

    # hardware loops: one-instruction bodies, counts 1 and 0, nesting
    li a0, 0
    li t0, 5
    lp_setup 0, t0, 1
    addi a0, a0, 1
    result a0
    li a0, 0
    li t0, 1
    lp_setup 0, t0, 1
    addi a0, a0, 3
    result a0
    li a0, 0
    lp_setup 0, zero, 1
    addi a0, a0, 1
    result a0
    li a0, 0
    li a1, 0
    li t0, 3
    lp_setup 1, t0, 4
    li t1, 4
    lp_setup 0, t1, 1
    addi a0, a0, 1
    addi a1, a1, 1
    slli a1, a1, 8
    or a0, a0, a1
    result a0
    li a0, 0
    li a1, 0
    li t0, 1
    lp_setup 1, t0, 4
    li t1, 1
    lp_setup 0, t1, 1
    addi a0, a0, 1
    addi a1, a1, 1
    slli a1, a1, 8
    or a0, a0, a1
    result a0

    # load-use across the loop end
    sw zero, 0x210(gp)
    li t0, 6
    lp_setup 0, t0, 3
    lw t2, 0x210(gp)
    addi t2, t2, 5
    sw t2, 0x210(gp)
    lw t2, 0x210(gp)
    result t2

    # sum of the result words
    addi t0, gp, 0x100
    addi t3, gp, result_offset
    li a0, 0
1:  lw t1, 0(t0)
    add a0, a0, t1
    addi t0, t0, 4
    bne t0, t3, 1b
    result a0
    ebreak

add_seven:
    addi a0, a0, 7
    ret

# ---------------------------------------------------------------------------
# STEP BLOCKS, entered at the label with a0 = quads - 1 and left through t4

.macro block1 step, func, dst, shift, eol=1
    lp_setup 0, a0, 1
    pstep step=\step, ld=LD_LOAD, func=\func, push=1, dst=\dst, shift=\shift
    pstep step=\step, ld=LD_RIGHT, func=\func, push=1, dst=\dst, eol=\eol, shift=\shift
    jr t4
.endm

# every pass of a line in one loop: each load at word 0 ends a plane line.
# Bilinear and constant-hue demosaic share these.
.macro block_planes step, shift
    lp_setup 0, a0, 1
    pstep step=\step, ld=LD_LOAD, push=1, dst=TO_OUT, shift=\shift, wrap=1
    pstep step=\step, ld=LD_RIGHT, push=1, dst=TO_OUT, eol=1, shift=\shift
    jr t4
.endm

plane_blocks:
    block_planes 0, 2
    block_planes 4, 2

med_block:
    block1 0, FN_PMED, TO_OUT, 0

dpc_block:
    block1 0, FN_PDPC, TO_OUT, 0

blc_blocks:
    block1 0, FN_PSTEP, TO_OUT | TO_STAT, 12
    block1 1, FN_PSTEP, TO_OUT | TO_STAT, 12

chue1_blocks:
    block1 3, FN_PSTEP, TO_RESULT, 2
    block1 7, FN_PSTEP, TO_RESULT, 2

focus_block:
    block1 1, FN_PSTEP, TO_STAT, 0, 0

# nine MACs a pixel in three steps a quad, one block for each shift
.macro block3 shift
    lp_setup 0, a0, 3
    pstep step=0, ld=LD_LOAD
    pstep step=1, acc=1
    pstep step=2, acc=1, push=1, dst=TO_OUT, shift=\shift
    pstep step=0, ld=LD_RIGHT
    pstep step=1, acc=1
    pstep step=2, acc=1, push=1, dst=TO_OUT, eol=1, shift=\shift
    jr t4
.endm

kern_blocks:
    .irp shift, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
    block3 \shift
    .endr
