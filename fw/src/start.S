# ============================================================================
# start.S
# Reset entry, RAM set-up and trap stop
# ============================================================================

# The core implements the CSR instructions, which -march=rv32im leaves out
  .option arch, +zicsr

  .section .text.start, "ax"
  .globl _start
_start:
  la    sp, __stack_top
  .option push
  .option norelax
  la    gp, __global_pointer$
  .option pop

  la    t0, trap_entry
  csrw  mtvec, t0
  csrw  mie, zero

# ----------------------------------------------------------------------------
# Initialized data from its load copy, every reset
# ----------------------------------------------------------------------------
  la    a0, __data_start
  la    a1, __data_end
  la    a2, __data_load
1:
  bgeu  a0, a1, 2f
  lw    t0, 0(a2)
  sw    t0, 0(a0)
  addi  a0, a0, 4
  addi  a2, a2, 4
  j     1b

# ----------------------------------------------------------------------------
# Zeroed data
# ----------------------------------------------------------------------------
2:
  la    a0, __bss_start
  la    a1, __bss_end
3:
  bgeu  a0, a1, 4f
  sw    zero, 0(a0)
  addi  a0, a0, 4
  j     3b

4:
  call  main
5:
  j     5b

# A trap stops the firmware here until the CPU watchdog resets the domain,
# which brings AL status back to INIT.
  .align 2
trap_entry:
  j     trap_entry
