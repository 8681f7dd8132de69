# ============================================================================
# branch_jump.S
# Branches, jumps and link values
# ============================================================================

#include "cpu_test.h"

# Taken branch: a2 = 1 when \op a0, a1 branches
.macro BR n, op, a, b, want
  li    a0, \a
  li    a1, \b
  li    a2, 0
  \op   a0, a1, 1f
  j     2f
1:
  li    a2, 1
2:
  CHECK \n, a2, \want
.endm

  START

# ----------------------------------------------------------------------------
# Signed and unsigned compares
# ----------------------------------------------------------------------------
  BR 1,  beq,  5, 5, 1
  BR 2,  beq,  5, 6, 0
  BR 3,  beq,  0x80000000, 0, 0
  BR 4,  bne,  5, 5, 0
  BR 5,  bne,  0xFFFFFFFF, 0x7FFFFFFF, 1
  BR 6,  blt,  0xFFFFFFFF, 0, 1
  BR 7,  blt,  0, 0xFFFFFFFF, 0
  BR 8,  blt,  0x80000000, 0x7FFFFFFF, 1
  BR 9,  blt,  0x7FFFFFFF, 0x80000000, 0
  BR 10, blt,  7, 7, 0
  BR 11, bge,  7, 7, 1
  BR 12, bge,  0xFFFFFFFF, 0, 0
  BR 13, bge,  0, 0xFFFFFFFF, 1
  BR 14, bge,  0x80000000, 0x80000000, 1
  BR 15, bltu, 0xFFFFFFFF, 0, 0
  BR 16, bltu, 0, 0xFFFFFFFF, 1
  BR 17, bltu, 0x7FFFFFFF, 0x80000000, 1
  BR 18, bltu, 3, 3, 0
  BR 19, bgeu, 0xFFFFFFFF, 0, 1
  BR 20, bgeu, 0, 0xFFFFFFFF, 0
  BR 21, bgeu, 3, 3, 1
  BR 22, bgeu, 0x80000000, 0x7FFFFFFF, 1

# Backward branch loop, eight passes
  li    gp, 23
  li    a0, 8
  li    a1, 0
3:
  addi  a1, a1, 3
  addi  a0, a0, -1
  bnez  a0, 3b
  CHECK 23, a1, 24

# ----------------------------------------------------------------------------
# JAL and JALR link values and targets
# ----------------------------------------------------------------------------
  li    gp, 30
  jal   ra, 4f
5:
  j     fail
4:
  la    a0, 5b
  CHECK_REG 30, ra, a0

  la    a1, 6f
  jalr  a2, 0(a1)
7:
  j     fail
6:
  la    a0, 7b
  CHECK_REG 31, a2, a0

# JALR offset and the cleared bit 0 of the target
  la    a1, 8f
  addi  a1, a1, -7
  jalr  a3, 8(a1)
  j     fail
8:
  li    gp, 32
  beqz  a3, fail

# JALR with rd equal to rs1
  la    a4, 9f
  jalr  a4, 0(a4)
10:
  j     fail
9:
  la    a0, 10b
  CHECK_REG 33, a4, a0

# JAL to x0 writes nothing
  li    a0, 0
  jal   zero, 11f
  j     fail
11:
  CHECK 34, zero, 0

# Skipped instructions after a taken branch have no effect
  li    a5, 1
  beq   zero, zero, 12f
  li    a5, 2
  li    a5, 3
12:
  CHECK 35, a5, 1

# Not-taken branch to an odd target raises nothing
  li    a0, 1
  .word 0x00000163 | (0 << 15) | (0 << 20) | 0x1000
  CHECK 36, a0, 1

  j     pass
