# ============================================================================
# traps.S
# Every exception cause with mepc, mcause and mtval
# ============================================================================

#include "cpu_test.h"

  START
  li    s0, DATA

# ----------------------------------------------------------------------------
# Illegal instructions, mtval the instruction
# ----------------------------------------------------------------------------
  CLEAR_TRAP
ill_zero:
  .word 0x00000000
  CHECK_TRAP 1, 2, ill_zero, 0x00000000
  CLEAR_TRAP
ill_custom:
  .word 0x0000000B
  CHECK_TRAP 2, 2, ill_custom, 0x0000000B
  CLEAR_TRAP
ill_float:
  .word 0x0002A007
  CHECK_TRAP 3, 2, ill_float, 0x0002A007
  CLEAR_TRAP
ill_funct7:
  .word 0x04B50633
  CHECK_TRAP 4, 2, ill_funct7, 0x04B50633
  CLEAR_TRAP
ill_ones:
  .word 0xFFFFFFFF
  CHECK_TRAP 5, 2, ill_ones, 0xFFFFFFFF

# Unknown CSR 0x7C0 and a write of the read-only mvendorid
  CLEAR_TRAP
  li    a0, 0x77
ill_csr:
  .word 0x7C002573
  CHECK_TRAP 6, 2, ill_csr, 0x7C002573
  CHECK 7, a0, 0x77
  CLEAR_TRAP
ill_csr_ro:
  .word 0xF1151073
  CHECK_TRAP 8, 2, ill_csr_ro, 0xF1151073
  CLEAR_TRAP
ill_cycle_w:
  csrw  cycle, a0
  CHECK_TRAP 9, 2, ill_cycle_w, 0xC0051073

# Reads of read-only CSRs and non-writing set and clear raise nothing
  CLEAR_TRAP
  csrr  a1, mvendorid
  csrrs a1, cycle, zero
  csrrci a1, mhartid, 0
  lw    a1, TRAP_COUNT(tp)
  CHECK 10, a1, 0

# ----------------------------------------------------------------------------
# ECALL and EBREAK
# ----------------------------------------------------------------------------
  CLEAR_TRAP
at_ecall:
  ecall
  CHECK_TRAP 11, 11, at_ecall, 0
  CLEAR_TRAP
at_ebreak:
  ebreak
  lw    t5, TRAP_CAUSE(tp)
  CHECK 12, t5, 3
  la    t6, at_ebreak
  lw    t5, TRAP_EPC(tp)
  CHECK_REG 13, t5, t6
  lw    t5, TRAP_VAL(tp)
  CHECK_REG 14, t5, t6

# ----------------------------------------------------------------------------
# Misaligned jump and branch targets, cause 0, link not written
# ----------------------------------------------------------------------------
  CLEAR_TRAP
  la    a0, at_jalr
  addi  a0, a0, 2
  li    a3, 0x5555
at_jalr:
  jalr  a3, 0(a0)
  lw    t5, TRAP_CAUSE(tp)
  CHECK 113, t5, 0
  la    t6, at_jalr
  lw    t5, TRAP_EPC(tp)
  CHECK_REG 114, t5, t6
  lw    t5, TRAP_VAL(tp)
  addi  t6, t6, 2
  CHECK_REG 115, t5, t6
  CHECK 116, a3, 0x5555

  CLEAR_TRAP
  li    ra, 0x6666
at_jal:
  .word 0x002000EF
  lw    t5, TRAP_CAUSE(tp)
  CHECK 117, t5, 0
  la    t6, at_jal
  lw    t5, TRAP_EPC(tp)
  CHECK_REG 118, t5, t6
  lw    t5, TRAP_VAL(tp)
  addi  t6, t6, 2
  CHECK_REG 119, t5, t6
  CHECK 120, ra, 0x6666

  CLEAR_TRAP
at_branch:
  .word 0x00000163 & 0xFFFF8FFF
  lw    t5, TRAP_CAUSE(tp)
  CHECK 121, t5, 0
  la    t6, at_branch
  lw    t5, TRAP_EPC(tp)
  CHECK_REG 122, t5, t6
  lw    t5, TRAP_VAL(tp)
  addi  t6, t6, 2
  CHECK_REG 123, t5, t6

# ----------------------------------------------------------------------------
# Misaligned loads and stores, nothing accessed
# ----------------------------------------------------------------------------
  li    a0, 0x0BADF00D
  sw    a0, 0(s0)
  sw    a0, 4(s0)
  li    a2, 0x1111
  CLEAR_TRAP
at_lw1:
  lw    a2, 1(s0)
  CHECK_TRAP 124, 4, at_lw1, DATA + 1
  CHECK 125, a2, 0x1111
  CLEAR_TRAP
at_lw2:
  lw    a2, 2(s0)
  CHECK_TRAP 126, 4, at_lw2, DATA + 2
  CLEAR_TRAP
at_lh:
  lh    a2, 3(s0)
  CHECK_TRAP 127, 4, at_lh, DATA + 3
  CLEAR_TRAP
at_lhu:
  lhu   a2, 1(s0)
  CHECK_TRAP 128, 4, at_lhu, DATA + 1
  CHECK 129, a2, 0x1111
  CLEAR_TRAP
  li    a1, 0x12345678
at_sw:
  sw    a1, 2(s0)
  CHECK_TRAP 130, 6, at_sw, DATA + 2
  CLEAR_TRAP
at_sh:
  sh    a1, 3(s0)
  CHECK_TRAP 131, 6, at_sh, DATA + 3
  lw    a2, 0(s0)
  CHECK 132, a2, 0x0BADF00D
  lw    a2, 4(s0)
  CHECK 133, a2, 0x0BADF00D

# Misaligned in ESC and peripheral space as well
  li    s1, ESC + 0x2000
  CLEAR_TRAP
at_esc_lw:
  lw    a2, 2(s1)
  CHECK_TRAP 134, 4, at_esc_lw, ESC + 0x2002
  CLEAR_TRAP
at_esc_sh:
  sh    a1, 1(s1)
  CHECK_TRAP 135, 6, at_esc_sh, ESC + 0x2001
  li    s2, PERIPH
  CLEAR_TRAP
at_per_lh:
  lh    a2, 1(s2)
  CHECK_TRAP 136, 4, at_per_lh, PERIPH + 1

# ----------------------------------------------------------------------------
# Access faults at unmapped addresses
# ----------------------------------------------------------------------------
  li    a2, 0x2222
  li    s3, 0x00020000
  CLEAR_TRAP
at_load_ram_end:
  lw    a2, 0(s3)
  CHECK_TRAP 137, 5, at_load_ram_end, 0x00020000
  CHECK 138, a2, 0x2222
  li    s3, ESC + 0x10000
  CLEAR_TRAP
at_load_esc_end:
  lbu   a2, 0(s3)
  CHECK_TRAP 139, 5, at_load_esc_end, ESC + 0x10000
  li    s3, PERIPH + 0x24
  CLEAR_TRAP
at_load_per_end:
  lw    a2, 0(s3)
  CHECK_TRAP 140, 5, at_load_per_end, PERIPH + 0x24
  li    s3, 0x30000000
  CLEAR_TRAP
at_load_far:
  lw    a2, 0(s3)
  CHECK_TRAP 141, 5, at_load_far, 0x30000000
  li    s3, 0xFFFFFFFC
  CLEAR_TRAP
at_store_top:
  sw    a1, 0(s3)
  CHECK_TRAP 142, 7, at_store_top, 0xFFFFFFFC
  li    s3, 0x00020000
  CLEAR_TRAP
at_store_ram_end:
  sw    a1, 0(s3)
  CHECK_TRAP 143, 7, at_store_ram_end, 0x00020000

# Sub-word peripheral stores fault and change nothing
  li    a0, 0x12345678
  sw    a0, P_MTIMECMP(s2)
  CLEAR_TRAP
at_per_sb:
  sb    zero, P_MTIMECMP(s2)
  CHECK_TRAP 144, 7, at_per_sb, PERIPH + P_MTIMECMP
  CLEAR_TRAP
at_per_sh:
  sh    zero, P_MTIMECMP + 2(s2)
  CHECK_TRAP 145, 7, at_per_sh, PERIPH + P_MTIMECMP + 2
  lw    a2, P_MTIMECMP(s2)
  CHECK 146, a2, 0x12345678

# ----------------------------------------------------------------------------
# Instruction access faults, resumed through s11
# ----------------------------------------------------------------------------
  CLEAR_TRAP
  la    s11, 2f
  li    a0, 0x00020000
  jr    a0
  j     fail
2:
  CHECK_TRAP 147, 1, fetch_ram_end, 0x00020000
  CLEAR_TRAP
  la    s11, 3f
  li    a0, ESC + 0x1000
  jalr  a4, 0(a0)
  j     fail
3:
  CHECK_TRAP 148, 1, fetch_esc, ESC + 0x1000

# ----------------------------------------------------------------------------
# mstatus through a trap and MRET
# ----------------------------------------------------------------------------
  csrw  mie, zero
  csrsi mstatus, 8
  CLEAR_TRAP
  ecall
  lw    a0, TRAP_STATUS(tp)
  CHECK 149, a0, 0x1880
  csrr  a0, mstatus
  CHECK 150, a0, 0x1888
  csrci mstatus, 8
  ecall
  lw    a0, TRAP_STATUS(tp)
  CHECK 151, a0, 0x1800
  csrr  a0, mstatus
  CHECK 152, a0, 0x1880
  csrw  mstatus, zero
  ecall
  lw    a0, TRAP_STATUS(tp)
  CHECK 153, a0, 0x1800
  csrr  a0, mstatus
  CHECK 154, a0, 0x1880

# FENCE and WFI are plain instructions
  CLEAR_TRAP
  fence
  fence rw, rw
  wfi
  lw    a0, TRAP_COUNT(tp)
  CHECK 155, a0, 0

  j     pass

  .set fetch_ram_end, 0x00020000
  .set fetch_esc, ESC + 0x1000
