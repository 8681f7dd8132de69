# ============================================================================
# cpu_reset.S
# CPU reset sources, reset cause, CSR and peripheral reset values
# ============================================================================

#include "cpu_test.h"

#define KEPT 0x24

# Values that every CPU reset must return
.macro RESET_VALUES n
  csrr  a0, mstatus
  CHECK \n, a0, 0x1800
  csrr  a0, mscratch
  CHECK \n + 1, a0, 0
  csrr  a0, mie
  CHECK \n + 2, a0, 0
  csrr  a0, mepc
  CHECK \n + 3, a0, 0
  csrr  a0, mcause
  CHECK \n + 4, a0, 0
  csrr  a0, mcycleh
  CHECK \n + 5, a0, 0
  lw    a0, P_MTIMECMP(s0)
  CHECK \n + 6, a0, 0xFFFFFFFF
  lw    a0, P_MTIMECMPH(s0)
  CHECK \n + 7, a0, 0xFFFFFFFF
  lw    a0, P_WDT_TIME(s0)
  CHECK \n + 8, a0, 0
  lw    a0, P_BRIDGE(s0)
  CHECK \n + 9, a0, 0
  lw    a0, P_MTIMEH(s0)
  CHECK \n + 10, a0, 0
  lw    a0, P_MTIME(s0)
  li    gp, \n + 11
  li    t6, 20
  bgeu  a0, t6, fail
  lw    a0, KEPT(tp)
  CHECK \n + 12, a0, 0x4B455054
.endm

# Dirty every value that a reset must return
.macro DIRTY
  li    a0, -1
  csrw  mscratch, a0
  csrw  mepc, a0
  csrw  mcause, a0
  csrw  mcycleh, a0
  li    a0, 0x880
  csrw  mie, a0
  li    a0, 0x12345
  sw    a0, P_MTIMECMP(s0)
  sw    a0, P_MTIMECMPH(s0)
  sw    a0, P_MTIMEH(s0)
  li    a0, 1000000
  sw    a0, P_WDT_TIME(s0)
.endm

# Spin until the expected reset, at most about \us microseconds
.macro AWAIT_RESET n, us
  li    gp, \n
  li    t0, \us * 12
1:
  addi  t0, t0, -1
  bnez  t0, 1b
  j     fail
.endm

  START
  li    s0, PERIPH
  lw    a0, PHASE(tp)
  li    a1, 1
  beq   a0, a1, phase_pdi
  li    a1, 2
  beq   a0, a1, phase_watchdog
  li    a1, 3
  beq   a0, a1, phase_inflight
  li    a1, 4
  beq   a0, a1, phase_pin
  bnez  a0, fail

# ----------------------------------------------------------------------------
# Power-up: cause 1, then a CPU reset as 0x0041 makes it
# ----------------------------------------------------------------------------
  lw    a0, P_CAUSE(s0)
  CHECK 1, a0, 1
  li    a0, 0x4B455054
  sw    a0, KEPT(tp)
  DIRTY
  li    a0, 1
  sw    a0, PHASE(tp)
  li    a0, 100
  sw    a0, TB_CPU_RST(tp)
  AWAIT_RESET 2, 50

phase_pdi:
  lw    a0, P_CAUSE(s0)
  CHECK 10, a0, 3
  RESET_VALUES 11
  li    a0, 3
  sw    a0, P_CAUSE(s0)
  lw    a0, P_CAUSE(s0)
  CHECK 30, a0, 0

# ----------------------------------------------------------------------------
# Watchdog: kicked for 100 us, then left to expire after 20 us
# ----------------------------------------------------------------------------
  li    a0, 20
  sw    a0, P_WDT_TIME(s0)
  li    s1, 10
2:
  lw    a1, P_MTIME(s0)
  addi  a1, a1, 10
3:
  lw    a2, P_MTIME(s0)
  bltu  a2, a1, 3b
  sw    zero, P_WDT_KICK(s0)
  addi  s1, s1, -1
  bnez  s1, 2b
  lw    a0, P_CAUSE(s0)
  CHECK 31, a0, 0
  li    a0, 2
  sw    a0, PHASE(tp)
  li    a0, 20
  sw    a0, TB_MARK(tp)
  sw    a0, P_WDT_KICK(s0)
  AWAIT_RESET 32, 60

phase_watchdog:
  lw    a0, P_CAUSE(s0)
  CHECK 40, a0, 4
  RESET_VALUES 41
  li    a0, 4
  sw    a0, P_CAUSE(s0)

# ----------------------------------------------------------------------------
# CPU reset while an ESC write waits for its acknowledge
# ----------------------------------------------------------------------------
  li    a0, 3
  sw    a0, PHASE(tp)
  DIRTY
  li    a0, 40
  sw    a0, TB_LATENCY(tp)
  li    a0, 0x80000000 | 100
  sw    a0, TB_CPU_RST(tp)
  li    s1, ESC + 0x4000
  li    a1, 0xC0FFEE01
  sw    a1, 0(s1)
  AWAIT_RESET 50, 50

phase_inflight:
  lw    a0, P_CAUSE(s0)
  CHECK 60, a0, 2
  RESET_VALUES 61
  li    a0, 3
  sw    a0, TB_LATENCY(tp)
  li    s1, ESC + 0x4000
  lw    a2, 0(s1)
  CHECK 80, a2, 0xC0FFEE01
  li    a1, 0x0E0E0E0E
  sw    a1, 4(s1)
  lw    a2, 4(s1)
  CHECK 81, a2, 0x0E0E0E0E

# ----------------------------------------------------------------------------
# Reset pin: both domains, cause back to 1
# ----------------------------------------------------------------------------
  li    a0, 4
  sw    a0, PHASE(tp)
  DIRTY
  li    a0, 200
  sw    a0, TB_PIN_RST(tp)
  AWAIT_RESET 90, 50

phase_pin:
  lw    a0, P_CAUSE(s0)
  CHECK 91, a0, 1
  RESET_VALUES 92
  j     pass
