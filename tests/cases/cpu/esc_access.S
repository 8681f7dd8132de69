# ============================================================================
# esc_access.S
# ESC accesses of every size and alignment through the PDI bridge
# ============================================================================

#include "cpu_test.h"

# a0 = diag word {count, we, be} of the access before
.macro DIAG
  li    t0, ESC + ESC_DIAG
  lw    a0, 0(t0)
.endm

.macro CHECK_DIAG n, we, be
  DIAG
  andi  a0, a0, 0x1F
  CHECK \n, a0, (\we << 4) | \be
.endm

  START
  li    s0, ESC + 0x2000
  li    s1, PERIPH

# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
  li    a1, 0x80F17F02
  sw    a1, 0(s0)
  CHECK_DIAG 1, 1, 0xF
  lw    a2, 0(s0)
  CHECK_DIAG 2, 0, 0xF
  CHECK_REG 3, a2, a1

# ----------------------------------------------------------------------------
# Loads of every size and alignment read the whole word
# ----------------------------------------------------------------------------
  lb    a2, 0(s0)
  CHECK 4, a2, 0x02
  CHECK_DIAG 5, 0, 0xF
  lb    a2, 1(s0)
  CHECK 6, a2, 0x7F
  lb    a2, 2(s0)
  CHECK 7, a2, 0xFFFFFFF1
  lb    a2, 3(s0)
  CHECK 8, a2, 0xFFFFFF80
  CHECK_DIAG 9, 0, 0xF
  lbu   a2, 2(s0)
  CHECK 10, a2, 0xF1
  lbu   a2, 3(s0)
  CHECK 11, a2, 0x80
  lh    a2, 0(s0)
  CHECK 12, a2, 0x7F02
  lh    a2, 2(s0)
  CHECK 13, a2, 0xFFFF80F1
  CHECK_DIAG 14, 0, 0xF
  lhu   a2, 2(s0)
  CHECK 15, a2, 0x80F1
  lhu   a2, 0(s0)
  CHECK 16, a2, 0x7F02

# ----------------------------------------------------------------------------
# Byte and halfword stores enable their lanes only
# ----------------------------------------------------------------------------
  li    a1, 0x11223344
  sw    a1, 4(s0)
  li    a1, 0xAAAAAAA5
  sb    a1, 4(s0)
  CHECK_DIAG 20, 1, 0x1
  sb    a1, 5(s0)
  CHECK_DIAG 21, 1, 0x2
  lw    a2, 4(s0)
  CHECK 22, a2, 0x1122A5A5
  li    a1, 0x5A
  sb    a1, 6(s0)
  CHECK_DIAG 23, 1, 0x4
  sb    a1, 7(s0)
  CHECK_DIAG 24, 1, 0x8
  lw    a2, 4(s0)
  CHECK 25, a2, 0x5A5AA5A5
  li    a1, 0xFFFFBEEF
  sh    a1, 8(s0)
  CHECK_DIAG 26, 1, 0x3
  li    a1, 0x0000DEAD
  sh    a1, 10(s0)
  CHECK_DIAG 27, 1, 0xC
  lw    a2, 8(s0)
  CHECK 28, a2, 0xDEADBEEF

# Both ends of the ESC range
  li    s2, ESC
  li    a1, 0x01234567
  sw    a1, 0x100(s2)
  lw    a2, 0x100(s2)
  CHECK 29, a2, 0x01234567
  li    s3, ESC + 0xFFFC
  sw    a1, 0(s3)
  lw    a2, 0(s3)
  CHECK 30, a2, 0x01234567

# ----------------------------------------------------------------------------
# A misaligned access makes no port B access
# ----------------------------------------------------------------------------
  DIAG
  srli  s4, a0, 16
  lw    a2, 1(s0)
  sh    a2, 3(s0)
  DIAG
  srli  a0, a0, 16
  CHECK_REG 31, a0, s4
  lw    a0, TRAP_COUNT(tp)
  CHECK 32, a0, 2

# ----------------------------------------------------------------------------
# Refused bytes read 0, are not written and set the sticky bit
# ----------------------------------------------------------------------------
  CLEAR_TRAP
  li    a1, 0x44332211
  sw    a1, 12(s0)
  li    a0, 0x2
  sw    a0, TB_REFUSE(tp)
  lw    a2, 12(s0)
  CHECK 40, a2, 0x44330011
  lw    a0, P_BRIDGE(s1)
  CHECK 41, a0, 1
  li    a1, -1
  sw    a1, 12(s0)
  sw    zero, TB_REFUSE(tp)
  lw    a2, 12(s0)
  CHECK 42, a2, 0xFFFF22FF
  lw    a0, P_BRIDGE(s1)
  CHECK 43, a0, 1
  li    a0, 1
  sw    a0, P_BRIDGE(s1)
  lw    a0, P_BRIDGE(s1)
  CHECK 44, a0, 0

# A byte load reads the whole word, so a refused other byte sets the bit
  li    a0, 0x4
  sw    a0, TB_REFUSE(tp)
  lbu   a2, 12(s0)
  CHECK 45, a2, 0xFF
  lw    a0, P_BRIDGE(s1)
  CHECK 46, a0, 1
  li    a0, 1
  sw    a0, P_BRIDGE(s1)

# A byte store beside the refused byte is not refused
  li    a1, 0x77
  sb    a1, 12(s0)
  lw    a0, P_BRIDGE(s1)
  CHECK 47, a0, 0
  sw    zero, TB_REFUSE(tp)
  lw    a2, 12(s0)
  CHECK 48, a2, 0xFFFF2277

# Every byte refused
  li    a0, 0xF
  sw    a0, TB_REFUSE(tp)
  lw    a2, 12(s0)
  CHECK 49, a2, 0
  sw    zero, TB_REFUSE(tp)
  li    a0, 1
  sw    a0, P_BRIDGE(s1)
  lw    a0, TRAP_COUNT(tp)
  CHECK 50, a0, 0

# ----------------------------------------------------------------------------
# Parity errors return the stored data without a refusal or a trap
# ----------------------------------------------------------------------------
  li    a0, 0x5
  sw    a0, TB_PERR(tp)
  lw    a2, 12(s0)
  CHECK 60, a2, 0xFFFF2277
  sw    zero, TB_PERR(tp)
  lw    a0, P_BRIDGE(s1)
  CHECK 61, a0, 0
  lw    a0, TRAP_COUNT(tp)
  CHECK 62, a0, 0

# ----------------------------------------------------------------------------
# Port B latency from 1 to 12 cycles
# ----------------------------------------------------------------------------
  li    s5, 1
  li    s6, 13
  li    s7, ESC + 0x2100
1:
  sw    s5, TB_LATENCY(tp)
  slli  a1, s5, 24
  or    a1, a1, s5
  sw    a1, 0(s7)
  sh    s5, 6(s7)
  lw    a2, 0(s7)
  li    gp, 70
  bne   a2, a1, fail
  lhu   a2, 6(s7)
  li    gp, 71
  bne   a2, s5, fail
  addi  s7, s7, 8
  addi  s5, s5, 1
  bne   s5, s6, 1b
  li    a0, 3
  sw    a0, TB_LATENCY(tp)

# Back-to-back accesses of every kind
  li    a1, 0x0A0B0C0D
  sw    a1, 16(s0)
  sw    a1, 20(s0)
  lw    a2, 16(s0)
  lw    a3, 20(s0)
  add   a4, a2, a3
  CHECK 80, a4, 0x1416181A
  sb    a1, 17(s0)
  lbu   a2, 17(s0)
  addi  a2, a2, 1
  CHECK 81, a2, 0x0E

  j     pass
