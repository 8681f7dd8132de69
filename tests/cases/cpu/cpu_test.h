# ============================================================================
# cpu_test.h
# Addresses and macros of the CPU unit test programs
# ============================================================================

  .option arch, +zicsr, +zifencei

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
#define ESC          0x10000000
#define PERIPH       0x20000000
#define PROTECT_END  0x1000
#define DATA         0x10000

# Record area, addressed from tp, kept over CPU resets
#define RECORD       0x1FE00
#define TRAP_CAUSE   0x10
#define TRAP_EPC     0x14
#define TRAP_VAL     0x18
#define TRAP_COUNT   0x1C
#define TRAP_STATUS  0x0C
#define PHASE        0x20
#define SAVE_T5      0x40
#define SAVE_T6      0x44
#define IRQ_COUNT    0x48
#define GOT          0x50
#define WANT         0x54

# Bench controls, stores observed at the RAM data port
#define TOHOST       0x100
#define TB_IRQ       0x104
#define TB_REFUSE    0x108
#define TB_PERR      0x10C
#define TB_CORE_RST  0x110
#define TB_LATENCY   0x114
#define TB_CPU_RST   0x118
#define TB_PIN_RST   0x11C
#define TB_MARK      0x120

# Bench word in ESC space: previous access {count, we, be}
#define ESC_DIAG     0xFFF0

# Peripheral offsets
#define P_MTIME      0x00
#define P_MTIMEH     0x04
#define P_MTIMECMP   0x08
#define P_MTIMECMPH  0x0C
#define P_BRIDGE     0x10
#define P_WDT_TIME   0x14
#define P_WDT_KICK   0x18
#define P_CAUSE      0x1C
#define P_PROTECT    0x20

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# gp holds the number of the check, and t6 the expected value
.macro CHECK n, reg, value
  li    gp, \n
  li    t6, \value
  mv    t5, \reg
  bne   t5, t6, fail
.endm

.macro CHECK_REG n, reg, other
  li    gp, \n
  mv    t5, \reg
  mv    t6, \other
  bne   t5, t6, fail
.endm

# Expect the trap of the instruction at label \at
.macro CHECK_TRAP n, cause, at, value
  li    gp, \n
  lw    t5, TRAP_CAUSE(tp)
  li    t6, \cause
  bne   t5, t6, fail
  lw    t5, TRAP_EPC(tp)
  la    t6, \at
  bne   t5, t6, fail
  lw    t5, TRAP_VAL(tp)
  li    t6, \value
  bne   t5, t6, fail
.endm

.macro CLEAR_TRAP
  sw    zero, TRAP_CAUSE(tp)
  sw    zero, TRAP_EPC(tp)
  sw    zero, TRAP_VAL(tp)
  sw    zero, TRAP_COUNT(tp)
.endm

# ----------------------------------------------------------------------------
# Start, report and trap record
# ----------------------------------------------------------------------------
.macro START
  .section .text.start, "ax"
  .globl _start
_start:
  li    tp, RECORD
  li    sp, 0x1F000
  la    t0, trap_entry
  csrw  mtvec, t0
  li    s11, 0
  j     test_main

pass:
  li    t0, 1
  sw    t0, TOHOST(tp)
1:
  j     1b

# The bench prints the value found (t5) and the one expected (t6)
fail:
  sw    t5, GOT(tp)
  sw    t6, WANT(tp)
  slli  t0, gp, 8
  ori   t0, t0, 0xFF
  sw    t0, TOHOST(tp)
2:
  j     2b

# Exceptions resume at s11 when it is set, else after the instruction.
# Interrupts lower their source and resume at mepc.
  .align 2
trap_entry:
  sw    t5, SAVE_T5(tp)
  sw    t6, SAVE_T6(tp)
  csrr  t5, mcause
  sw    t5, TRAP_CAUSE(tp)
  csrr  t5, mepc
  sw    t5, TRAP_EPC(tp)
  csrr  t5, mtval
  sw    t5, TRAP_VAL(tp)
  csrr  t5, mstatus
  sw    t5, TRAP_STATUS(tp)
  lw    t5, TRAP_COUNT(tp)
  addi  t5, t5, 1
  sw    t5, TRAP_COUNT(tp)
  csrr  t5, mcause
  bltz  t5, 5f
  beqz  s11, 3f
  csrw  mepc, s11
  li    s11, 0
  j     4f
3:
  csrr  t5, mepc
  addi  t5, t5, 4
  csrw  mepc, t5
4:
  lw    t5, SAVE_T5(tp)
  lw    t6, SAVE_T6(tp)
  mret

# Lower al_irq and move mtimecmp out of reach, then wait for MEIP and MTIP
# to follow before returning
5:
  lw    t5, IRQ_COUNT(tp)
  addi  t5, t5, 1
  sw    t5, IRQ_COUNT(tp)
  sw    zero, TB_IRQ(tp)
  li    t5, PERIPH
  li    t6, -1
  sw    t6, P_MTIMECMPH(t5)
  sw    t6, P_MTIMECMP(t5)
  li    t5, 12
6:
  addi  t5, t5, -1
  bnez  t5, 6b
  j     4b

test_main:
.endm
