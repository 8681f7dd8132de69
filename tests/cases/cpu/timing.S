# ============================================================================
# timing.S
# Instruction cycle counts
# ============================================================================

#include "cpu_test.h"

# a0 = cycles between BEGIN and END, less those of one nop
.macro BEGIN
  csrr  s2, mcycle
.endm

.macro END
  csrr  s3, mcycle
  sub   a0, s3, s2
  sub   a0, a0, s8
.endm

  START
  li    s0, DATA
  li    s1, ESC + 0x2000
  li    a4, 1000
  li    a5, 7

# Reference: one nop
  BEGIN
  nop
  csrr  s3, mcycle
  sub   s8, s3, s2

# ----------------------------------------------------------------------------
# Extra cycles over one plain instruction
# ----------------------------------------------------------------------------
  BEGIN
  mul   a1, a4, a5
  END
  CHECK 1, a0, 2
  BEGIN
  div   a1, a4, a5
  END
  CHECK 2, a0, 33
  BEGIN
  remu  a1, a4, a5
  END
  CHECK 3, a0, 33
  BEGIN
  lw    a1, 0(s0)
  END
  CHECK 4, a0, 0
  BEGIN
  lw    a1, 0(s0)
  addi  a2, a1, 1
  END
  CHECK 5, a0, 2
  BEGIN
  lw    a1, 0(s0)
  addi  a2, a4, 1
  END
  CHECK 6, a0, 1
  BEGIN
  beq   zero, zero, 1f
1:
  END
  CHECK 7, a0, 2
  BEGIN
  bne   zero, zero, 2f
2:
  END
  CHECK 8, a0, 0
  BEGIN
  jal   zero, 3f
3:
  END
  CHECK 9, a0, 2

  j     pass
