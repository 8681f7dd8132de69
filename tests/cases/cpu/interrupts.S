# ============================================================================
# interrupts.S
# External interrupt through al_irq and the timer interrupt
# ============================================================================

#include "cpu_test.h"

# Wait until IRQ_COUNT reaches \count, else fail with check \n
.macro WAIT_IRQ n, count
  li    gp, \n
  li    t0, 2000
1:
  addi  t0, t0, -1
  beqz  t0, fail
  lw    t1, IRQ_COUNT(tp)
  li    t2, \count
  bne   t1, t2, 1b
.endm

# Wait until mip bit \bit equals \value
.macro WAIT_MIP n, bit, value
  li    gp, \n
  li    t0, 200
1:
  addi  t0, t0, -1
  beqz  t0, fail
  csrr  t1, mip
  srli  t1, t1, \bit
  andi  t1, t1, 1
  li    t2, \value
  bne   t1, t2, 1b
.endm

  START
  li    s0, PERIPH
  li    s1, 1

# ----------------------------------------------------------------------------
# External interrupt
# ----------------------------------------------------------------------------
  li    a0, 0x800
  csrw  mie, a0
  csrsi mstatus, 8
  sw    s1, TB_IRQ(tp)
  WAIT_IRQ 1, 1
  lw    a0, TRAP_CAUSE(tp)
  CHECK 2, a0, 0x8000000B
  lw    a0, TRAP_VAL(tp)
  CHECK 3, a0, 0
  lw    a0, TRAP_STATUS(tp)
  CHECK 4, a0, 0x1880
  csrr  a0, mstatus
  CHECK 5, a0, 0x1888
  WAIT_MIP 6, 11, 0

# Pending with MIE clear, taken as soon as MIE is set
  csrci mstatus, 8
  sw    s1, TB_IRQ(tp)
  WAIT_MIP 7, 11, 1
  lw    a0, IRQ_COUNT(tp)
  CHECK 8, a0, 1
  csrsi mstatus, 8
at_enable:
  nop
  WAIT_IRQ 9, 2
  lw    a0, TRAP_EPC(tp)
  la    a1, at_enable
  CHECK_REG 10, a0, a1

# Pending but not enabled in mie
  csrw  mie, zero
  sw    s1, TB_IRQ(tp)
  WAIT_MIP 11, 11, 1
  lw    a0, IRQ_COUNT(tp)
  CHECK 12, a0, 2
  sw    zero, TB_IRQ(tp)
  WAIT_MIP 13, 11, 0

# ----------------------------------------------------------------------------
# Timer interrupt
# ----------------------------------------------------------------------------
  csrci mstatus, 8
  sw    zero, P_MTIMECMP(s0)
  sw    zero, P_MTIMECMPH(s0)
  WAIT_MIP 20, 7, 1
  li    a0, -1
  sw    a0, P_MTIMECMPH(s0)
  WAIT_MIP 21, 7, 0
  sw    a0, P_MTIMECMP(s0)

  lw    a1, P_MTIME(s0)
  lw    a2, P_MTIMEH(s0)
  addi  a1, a1, 20
  sw    a1, P_MTIMECMP(s0)
  sw    a2, P_MTIMECMPH(s0)
  li    a0, 0x80
  csrw  mie, a0
  csrsi mstatus, 8
  WAIT_IRQ 22, 3
  lw    a0, TRAP_CAUSE(tp)
  CHECK 23, a0, 0x80000007
  lw    a3, P_MTIME(s0)
  li    gp, 24
  bltu  a3, a1, fail

# ----------------------------------------------------------------------------
# Both pending: external first
# ----------------------------------------------------------------------------
  csrci mstatus, 8
  li    a0, 0x880
  csrw  mie, a0
  sw    zero, P_MTIMECMP(s0)
  sw    zero, P_MTIMECMPH(s0)
  sw    s1, TB_IRQ(tp)
  WAIT_MIP 30, 7, 1
  WAIT_MIP 31, 11, 1
  csrsi mstatus, 8
  WAIT_IRQ 32, 4
  lw    a0, TRAP_CAUSE(tp)
  CHECK 33, a0, 0x8000000B
  li    t0, 40
1:
  addi  t0, t0, -1
  bnez  t0, 1b
  lw    a0, IRQ_COUNT(tp)
  CHECK 34, a0, 4

# ----------------------------------------------------------------------------
# No instruction lost or repeated around an interrupt
# ----------------------------------------------------------------------------
  csrci mstatus, 8
  li    a0, 0x880
  csrw  mie, a0
  lw    a1, P_MTIME(s0)
  lw    a2, P_MTIMEH(s0)
  addi  a1, a1, 3
  sw    a1, P_MTIMECMP(s0)
  sw    a2, P_MTIMECMPH(s0)
  csrsi mstatus, 8
  li    a0, 400
  li    a1, 0
  li    a2, 0
2:
  addi  a1, a1, 1
  add   a2, a2, a1
  addi  a0, a0, -1
  bnez  a0, 2b
  CHECK 40, a1, 400
  CHECK 41, a2, 80200
  lw    a0, IRQ_COUNT(tp)
  CHECK 42, a0, 5

# Interrupt raised in front of divides, multiplies and ESC loads
  li    s2, ESC + 0x3000
  li    a0, 0x5A5A1234
  sw    a0, 0(s2)
  li    a3, 1000000
  li    a4, 7
  sw    s1, TB_IRQ(tp)
  divu  a5, a3, a4
  divu  a5, a5, a4
  mul   a6, a5, a4
  lw    a7, 0(s2)
  divu  a5, a5, a4
  lw    a7, 0(s2)
  mul   a6, a6, a4
  CHECK 43, a5, 2915
  CHECK 44, a6, 999992
  CHECK 45, a7, 0x5A5A1234
  WAIT_IRQ 46, 6

  csrw  mie, zero
  j     pass
