# ============================================================================
# periph.S
# Every peripheral register at 0x2000_0000
# ============================================================================

#include "cpu_test.h"

  START
  li    s0, PERIPH

# ----------------------------------------------------------------------------
# Reset values
# ----------------------------------------------------------------------------
  lw    a0, P_MTIMEH(s0)
  CHECK 1, a0, 0
  lw    a0, P_MTIME(s0)
  li    gp, 2
  li    t6, 50
  bgeu  a0, t6, fail
  lw    a0, P_MTIMECMP(s0)
  CHECK 3, a0, 0xFFFFFFFF
  lw    a0, P_MTIMECMPH(s0)
  CHECK 4, a0, 0xFFFFFFFF
  lw    a0, P_BRIDGE(s0)
  CHECK 5, a0, 0
  lw    a0, P_WDT_TIME(s0)
  CHECK 6, a0, 0
  lw    a0, P_WDT_KICK(s0)
  CHECK 7, a0, 0
  lw    a0, P_CAUSE(s0)
  CHECK 8, a0, 1
  lw    a0, P_PROTECT(s0)
  CHECK 9, a0, PROTECT_END

# ----------------------------------------------------------------------------
# mtime counts once every 50 clk_cpu cycles
# ----------------------------------------------------------------------------
  csrr  a1, mcycle
  lw    a2, P_MTIME(s0)
  li    t0, 1000
1:
  addi  t0, t0, -1
  bnez  t0, 1b
  csrr  a3, mcycle
  lw    a4, P_MTIME(s0)
  sub   a1, a3, a1
  sub   a2, a4, a2
  li    t0, 50
  mul   a2, a2, t0
  sub   a5, a1, a2
  addi  a5, a5, 60
  li    gp, 10
  li    t6, 120
  bgeu  a5, t6, fail

# Halves written apart, and the carry into the upper half
  li    a0, 7
  sw    a0, P_MTIMEH(s0)
  li    a0, 0xFFFFFFF8
  sw    a0, P_MTIME(s0)
  lw    a1, P_MTIMEH(s0)
  CHECK 11, a1, 7
  li    t0, 800
2:
  addi  t0, t0, -1
  bnez  t0, 2b
  lw    a1, P_MTIMEH(s0)
  CHECK 12, a1, 8
  lw    a2, P_MTIME(s0)
  li    gp, 13
  li    t6, 100
  bgeu  a2, t6, fail
  sw    zero, P_MTIMEH(s0)
  lw    a1, P_MTIMEH(s0)
  CHECK 14, a1, 0

# ----------------------------------------------------------------------------
# mtimecmp, watchdog time, kick and PROTECT_END
# ----------------------------------------------------------------------------
  li    a0, 0x80F17F02
  sw    a0, P_MTIMECMP(s0)
  li    a0, 0x13579BDF
  sw    a0, P_MTIMECMPH(s0)
  lw    a1, P_MTIMECMP(s0)
  CHECK 20, a1, 0x80F17F02
  lw    a1, P_MTIMECMPH(s0)
  CHECK 21, a1, 0x13579BDF
  lb    a1, P_MTIMECMP + 3(s0)
  CHECK 22, a1, 0xFFFFFF80
  lbu   a1, P_MTIMECMP + 2(s0)
  CHECK 23, a1, 0xF1
  lh    a1, P_MTIMECMP + 2(s0)
  CHECK 24, a1, 0xFFFF80F1
  lhu   a1, P_MTIMECMP(s0)
  CHECK 25, a1, 0x7F02
  lb    a1, P_MTIMECMP + 1(s0)
  CHECK 26, a1, 0x7F
  li    a0, -1
  sw    a0, P_MTIMECMPH(s0)
  sw    a0, P_MTIMECMP(s0)

  li    a0, 123456
  sw    a0, P_WDT_TIME(s0)
  lw    a1, P_WDT_TIME(s0)
  CHECK 30, a1, 123456
  sw    a0, P_WDT_KICK(s0)
  lw    a1, P_WDT_KICK(s0)
  CHECK 31, a1, 0
  sw    zero, P_WDT_TIME(s0)
  lw    a1, P_WDT_TIME(s0)
  CHECK 32, a1, 0

  sw    a0, P_PROTECT(s0)
  lw    a1, P_PROTECT(s0)
  CHECK 33, a1, PROTECT_END
  lbu   a1, P_PROTECT + 1(s0)
  CHECK 34, a1, PROTECT_END >> 8
  lhu   a1, P_PROTECT + 2(s0)
  CHECK 35, a1, 0

# ----------------------------------------------------------------------------
# Bridge status and reset cause, write 1 to clear
# ----------------------------------------------------------------------------
  li    a0, 2
  sw    a0, P_BRIDGE(s0)
  lw    a1, P_BRIDGE(s0)
  CHECK 40, a1, 0
  li    a0, 6
  sw    a0, P_CAUSE(s0)
  lw    a1, P_CAUSE(s0)
  CHECK 41, a1, 1
  li    a0, 1
  sw    a0, P_CAUSE(s0)
  lw    a1, P_CAUSE(s0)
  CHECK 42, a1, 0

  j     pass
