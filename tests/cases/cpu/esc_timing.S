# ============================================================================
# esc_timing.S
# ESC access cycle counts against the port B latency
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
# ESC word access for L of 1 to 12: 7 + floor((L - 1) / 2) cycles, or
# 7 + floor(L / 2) where the clk_core and clk_cpu edges coincide (13.2)
# ----------------------------------------------------------------------------
# Check 16 L + 10 is the load, 16 L + 11 the store
  li    s5, 1
  li    s6, 13
4:
  sw    s5, TB_LATENCY(tp)
  lw    a1, 0(s1)
  addi  t6, s5, -1
  srli  t6, t6, 1
  addi  t6, t6, 6
  srli  t4, s5, 1
  addi  t4, t4, 6
  slli  gp, s5, 4
  addi  gp, gp, 10
  BEGIN
  lw    a1, 0(s1)
  END
  mv    t5, a0
  beq   t5, t6, 5f
  bne   t5, t4, fail
5:
  addi  gp, gp, 1
  BEGIN
  sw    a1, 4(s1)
  END
  mv    t5, a0
  beq   t5, t6, 6f
  bne   t5, t4, fail
6:
  addi  s5, s5, 1
  bne   s5, s6, 4b
  li    a0, 3
  sw    a0, TB_LATENCY(tp)

  j     pass
