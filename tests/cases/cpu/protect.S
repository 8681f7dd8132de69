# ============================================================================
# protect.S
# Stores into the protected image are dropped with a store access fault
# ============================================================================

#include "cpu_test.h"

.macro REFUSED n, op, offset
  CLEAR_TRAP
  li    s1, \offset
  andi  s4, s1, -4
  lw    s2, 0(s4)
  lw    s3, 0(zero)
  li    a0, 0xA5A5A5A5
  \op   a0, 0(s1)
  li    gp, \n
  lw    t5, TRAP_CAUSE(tp)
  li    t6, 7
  bne   t5, t6, fail
  lw    t5, TRAP_VAL(tp)
  li    t6, \offset
  bne   t5, t6, fail
  lw    t5, 0(s4)
  bne   t5, s2, fail
  lw    t5, 0(zero)
  bne   t5, s3, fail
.endm

  START
  li    s0, PERIPH
  lw    a0, P_PROTECT(s0)
  CHECK 1, a0, PROTECT_END

# Inside the image, at both ends and across its last word
  REFUSED 2, sw, 0x0
  REFUSED 3, sw, 0x80
  REFUSED 4, sb, 0x81
  REFUSED 5, sh, 0x82
  REFUSED 6, sw, PROTECT_END - 4
  REFUSED 7, sh, PROTECT_END - 2
  REFUSED 8, sb, PROTECT_END - 1

# The faulting store is the one in mepc
  CLEAR_TRAP
  li    s1, 0x100
at_store:
  sw    zero, 0(s1)
  lw    t5, TRAP_EPC(tp)
  la    t6, at_store
  CHECK_REG 9, t5, t6

# First writable byte and word
  CLEAR_TRAP
  li    s1, PROTECT_END
  li    a0, 0x5AC3
  sb    a0, 0(s1)
  lbu   a1, 0(s1)
  CHECK 10, a1, 0xC3
  sw    a0, 0(s1)
  lw    a1, 0(s1)
  CHECK 11, a1, 0x5AC3
  sh    a0, 2(s1)
  lw    a1, 0(s1)
  CHECK 12, a1, 0x5AC35AC3
  lw    a1, TRAP_COUNT(tp)
  CHECK 13, a1, 0

  j     pass
