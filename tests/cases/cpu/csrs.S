# ============================================================================
# csrs.S
# CSR reset values, fields, counters and FENCE.I
# ============================================================================

#include "cpu_test.h"

  START

# ----------------------------------------------------------------------------
# Reset values
# ----------------------------------------------------------------------------
  csrr  a0, mstatus
  CHECK 1, a0, 0x1800
  csrr  a0, misa
  CHECK 2, a0, 0x40001100
  csrr  a0, mie
  CHECK 3, a0, 0
  csrr  a0, mscratch
  CHECK 4, a0, 0
  csrr  a0, mepc
  CHECK 5, a0, 0
  csrr  a0, mcause
  CHECK 6, a0, 0
  csrr  a0, mtval
  CHECK 7, a0, 0
  csrr  a0, mip
  CHECK 8, a0, 0
  csrr  a0, mstatush
  CHECK 9, a0, 0
  csrr  a0, mvendorid
  CHECK 10, a0, 0
  csrr  a0, marchid
  CHECK 11, a0, 0
  csrr  a0, mimpid
  CHECK 12, a0, 0
  csrr  a0, mhartid
  CHECK 13, a0, 0
  csrr  a0, mcycleh
  CHECK 14, a0, 0
  csrr  a0, minstreth
  CHECK 15, a0, 0

# ----------------------------------------------------------------------------
# Writable fields
# ----------------------------------------------------------------------------
  li    a1, -1
  csrw  mie, a1
  csrr  a0, mie
  CHECK 20, a0, 0x880
  csrw  mie, zero
  csrw  mstatus, a1
  csrr  a0, mstatus
  CHECK 21, a0, 0x1888
  csrw  mstatus, zero
  csrr  a0, mstatus
  CHECK 22, a0, 0x1800
  csrr  s0, mtvec
  li    a2, 0x12345677
  csrw  mtvec, a2
  csrr  a0, mtvec
  csrw  mtvec, s0
  CHECK 23, a0, 0x12345674
  csrw  mepc, a1
  csrr  a0, mepc
  CHECK 24, a0, 0xFFFFFFFC
  csrw  mcause, a1
  csrr  a0, mcause
  CHECK 25, a0, 0xFFFFFFFF
  csrw  mtval, a2
  csrr  a0, mtval
  CHECK 26, a0, 0x12345677
  csrw  mscratch, a2
  csrr  a0, mscratch
  CHECK 27, a0, 0x12345677
  csrw  misa, zero
  csrr  a0, misa
  CHECK 28, a0, 0x40001100
  csrw  mstatush, a1
  csrr  a0, mstatush
  CHECK 29, a0, 0
  csrw  mip, a1
  csrr  a0, mip
  CHECK 30, a0, 0

# Set, clear and their immediate forms, old value in rd
  li    a2, 0xF0F0
  csrw  mscratch, a2
  li    a3, 0x0FF0
  csrrs a0, mscratch, a3
  CHECK 31, a0, 0xF0F0
  csrr  a0, mscratch
  CHECK 32, a0, 0xFFF0
  csrrc a0, mscratch, a2
  CHECK 33, a0, 0xFFF0
  csrr  a0, mscratch
  CHECK 34, a0, 0x0F00
  csrrsi a0, mscratch, 0x1F
  csrr  a0, mscratch
  CHECK 35, a0, 0x0F1F
  csrrci a0, mscratch, 0x0F
  csrr  a0, mscratch
  CHECK 36, a0, 0x0F10
  csrrwi a0, mscratch, 0x15
  CHECK 37, a0, 0x0F10
  csrr  a0, mscratch
  CHECK 38, a0, 0x15
  csrrs a0, mscratch, zero
  CHECK 39, a0, 0x15

# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------
  csrw  mcycle, zero
  csrr  a0, mcycle
  li    gp, 40
  li    t6, 8
  bgeu  a0, t6, fail
  li    a1, 5
  csrw  mcycleh, a1
  csrr  a0, mcycleh
  CHECK 41, a0, 5
  csrw  mcycleh, zero
  csrr  a0, mcycle
  csrr  a1, cycle
  sub   a2, a1, a0
  li    gp, 42
  beqz  a2, fail
  li    t6, 4
  bgeu  a2, t6, fail
  csrr  a0, minstret
  nop
  nop
  csrr  a1, minstret
  sub   a2, a1, a0
  CHECK 43, a2, 3
  csrr  a0, minstret
  csrr  a1, instret
  sub   a2, a1, a0
  CHECK 44, a2, 1
  li    a1, 77
  csrw  minstreth, a1
  csrr  a0, minstreth
  CHECK 45, a0, 77
  csrr  a0, instreth
  CHECK 46, a0, 77
  csrw  minstreth, zero
  li    a1, 0xFFFFFFF0
  csrw  minstret, a1
  li    a2, 30
1:
  addi  a2, a2, -1
  bnez  a2, 1b
  csrr  a0, minstreth
  CHECK 47, a0, 1
  csrw  minstreth, zero

# ECALL does not retire: csrr, then the 22 instructions of the handler
  csrr  a0, minstret
  ecall
  csrr  a1, minstret
  sub   a2, a1, a0
  CHECK 48, a2, 23

# ----------------------------------------------------------------------------
# FENCE.I after a store that changes the next instruction
# ----------------------------------------------------------------------------
  la    a2, patch
  jalr  ra, 0(a2)
  CHECK 50, a0, 1
  li    a1, 0x00300513
  la    a2, patch_store
  jalr  ra, 0(a2)
  CHECK 51, a0, 3

  j     pass

# Routines in writable RAM
  .section .data
  .align 2
patch:
  li    a0, 1
  ret
patch_store:
  sw    a1, 8(a2)
  fence.i
  li    a0, 1
  ret
