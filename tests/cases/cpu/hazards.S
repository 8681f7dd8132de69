# ============================================================================
# hazards.S
# Forwarding, load-use and control hazards
# ============================================================================

#include "cpu_test.h"

  START
  li    s0, DATA

# ALU result used at distance 1, 2 and 3
  li    a0, 5
  addi  a1, a0, 1
  add   a2, a1, a1
  add   a3, a2, a1
  add   a4, a3, a2
  add   a5, a4, a1
  CHECK 1, a1, 6
  CHECK 2, a2, 12
  CHECK 3, a3, 18
  CHECK 4, a4, 30
  CHECK 5, a5, 36

# Both operands from the two previous results
  li    a0, 3
  li    a1, 4
  sub   a2, a0, a1
  sub   a3, a1, a2
  CHECK 6, a3, 5

# A later write wins over an older one in flight
  li    a0, 1
  li    a0, 2
  li    a0, 3
  addi  a1, a0, 0
  CHECK 7, a1, 3

# Load-use at distance 1, 2 and 3
  li    a0, 0x1234
  sw    a0, 0(s0)
  li    a0, 0x10
  sw    a0, 4(s0)
  lw    a1, 0(s0)
  addi  a2, a1, 1
  CHECK 8, a2, 0x1235
  lw    a1, 0(s0)
  nop
  addi  a2, a1, 2
  CHECK 9, a2, 0x1236
  lw    a1, 0(s0)
  nop
  nop
  addi  a2, a1, 3
  CHECK 10, a2, 0x1237

# Loaded value as a base address, as store data and for a branch
  sw    s0, 8(s0)
  lw    a1, 8(s0)
  lw    a2, 4(a1)
  CHECK 11, a2, 0x10
  lw    a3, 0(s0)
  sw    a3, 12(s0)
  lw    a4, 12(s0)
  CHECK 12, a4, 0x1234
  lw    a5, 4(s0)
  li    a6, 0x10
  beq   a5, a6, 1f
  li    gp, 13
  j     fail
1:

# Store then load of the same word, and of another byte of it
  li    a0, 0x55
  sb    a0, 17(s0)
  lw    a1, 16(s0)
  srli  a1, a1, 8
  andi  a1, a1, 0xFF
  CHECK 14, a1, 0x55
  li    a0, 0x66
  sw    a0, 20(s0)
  lbu   a1, 20(s0)
  CHECK 15, a1, 0x66

# ALU result as a branch operand and as a JALR base
  li    a0, 9
  addi  a1, a0, -9
  beqz  a1, 2f
  li    gp, 16
  j     fail
2:
  la    a0, 3f
  addi  a0, a0, 0
  jalr  zero, 0(a0)
  li    gp, 17
  j     fail
3:
  la    a0, 4f
  sw    a0, 24(s0)
  lw    a1, 24(s0)
  jalr  zero, 0(a1)
  li    gp, 18
  j     fail
4:

# Multiply and divide results used at once
  li    a0, 7
  li    a1, 6
  mul   a2, a0, a1
  addi  a3, a2, 1
  CHECK 19, a3, 43
  div   a4, a2, a0
  add   a5, a4, a4
  CHECK 20, a5, 12
  rem   a6, a3, a0
  mul   a7, a6, a6
  CHECK 21, a7, 1
  lw    a0, 4(s0)
  mul   a1, a0, a0
  CHECK 22, a1, 0x100
  divu  a2, a1, a0
  sw    a2, 28(s0)
  lw    a3, 28(s0)
  CHECK 23, a3, 0x10

# Link register used right after the jump
  jal   ra, 5f
6:
  j     7f
5:
  addi  a0, ra, 0
  la    a1, 6b
  CHECK_REG 24, a0, a1
  jalr  zero, 0(ra)
7:

# CSR read after a write, and a CSR write of a forwarded value
  li    a0, 0x1357
  csrw  mscratch, a0
  csrr  a1, mscratch
  CHECK 25, a1, 0x1357
  addi  a0, a0, 1
  csrw  mscratch, a0
  csrr  a1, mscratch
  CHECK 26, a1, 0x1358
  csrrw a2, mscratch, a1
  addi  a2, a2, 1
  CHECK 27, a2, 0x1359

  j     pass
