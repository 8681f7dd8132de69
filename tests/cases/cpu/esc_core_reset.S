# ============================================================================
# esc_core_reset.S
# PDI bridge refusal while clk_core is in reset
# ============================================================================

#include "cpu_test.h"

  START
  li    s0, ESC + 0x2000
  li    s1, PERIPH

  li    a1, 0x600DCAFE
  sw    a1, 0(s0)
  lw    a0, P_BRIDGE(s1)
  CHECK 1, a0, 0

# clk_core reset of 3,000 cycles, seen through bit 1
  li    a0, 3000
  sw    a0, TB_CORE_RST(tp)
  li    gp, 2
  li    t0, 400
1:
  addi  t0, t0, -1
  beqz  t0, fail
  lw    a0, P_BRIDGE(s1)
  andi  a0, a0, 2
  beqz  a0, 1b

# Refused at once, reads 0, writes nothing, sets the sticky bit
  csrr  s2, mcycle
  lw    a2, 0(s0)
  csrr  s3, mcycle
  CHECK 3, a2, 0
  lw    a0, P_BRIDGE(s1)
  CHECK 4, a0, 3
  sub   a0, s3, s2
  li    gp, 5
  li    t6, 8
  bgeu  a0, t6, fail
  li    a0, 1
  sw    a0, P_BRIDGE(s1)
  lw    a0, P_BRIDGE(s1)
  CHECK 6, a0, 2
  li    a1, 0xDEADDEAD
  sw    a1, 0(s0)
  sb    a1, 1(s0)
  lw    a0, P_BRIDGE(s1)
  CHECK 7, a0, 3
  lw    a0, TRAP_COUNT(tp)
  CHECK 8, a0, 0

# Access as soon as the bit falls
  li    gp, 9
  li    t0, 4000
2:
  addi  t0, t0, -1
  beqz  t0, fail
  lw    a0, P_BRIDGE(s1)
  andi  a0, a0, 2
  bnez  a0, 2b
  lw    a2, 0(s0)
  CHECK 10, a2, 0x600DCAFE
  li    a0, 1
  sw    a0, P_BRIDGE(s1)
  lw    a0, P_BRIDGE(s1)
  CHECK 11, a0, 0
  li    a1, 0x12341234
  sw    a1, 4(s0)
  lw    a2, 4(s0)
  CHECK 12, a2, 0x12341234
  lw    a0, P_BRIDGE(s1)
  CHECK 13, a0, 0

# The CPU kept running through the reset, peripherals untouched
  lw    a0, P_CAUSE(s1)
  CHECK 14, a0, 1

  j     pass
