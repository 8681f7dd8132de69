# ============================================================================
# load_store.S
# RAM loads and stores of every size and alignment
# ============================================================================

#include "cpu_test.h"

  START
  li    s0, DATA

# Word store and every load of it
  li    a0, 0x80F17F02
  sw    a0, 0(s0)
  lw    a1, 0(s0)
  CHECK 1, a1, 0x80F17F02
  lb    a1, 0(s0)
  CHECK 2, a1, 0x00000002
  lb    a1, 1(s0)
  CHECK 3, a1, 0x0000007F
  lb    a1, 2(s0)
  CHECK 4, a1, 0xFFFFFFF1
  lb    a1, 3(s0)
  CHECK 5, a1, 0xFFFFFF80
  lbu   a1, 2(s0)
  CHECK 6, a1, 0x000000F1
  lbu   a1, 3(s0)
  CHECK 7, a1, 0x00000080
  lh    a1, 0(s0)
  CHECK 8, a1, 0x00007F02
  lh    a1, 2(s0)
  CHECK 9, a1, 0xFFFF80F1
  lhu   a1, 2(s0)
  CHECK 10, a1, 0x000080F1
  lhu   a1, 0(s0)
  CHECK 11, a1, 0x00007F02

# Byte stores into each lane
  li    a0, 0x11223344
  sw    a0, 4(s0)
  li    a0, 0xAAAAAAA5
  sb    a0, 4(s0)
  lw    a1, 4(s0)
  CHECK 12, a1, 0x112233A5
  sb    a0, 5(s0)
  lw    a1, 4(s0)
  CHECK 13, a1, 0x1122A5A5
  li    a0, 0x5A
  sb    a0, 6(s0)
  lw    a1, 4(s0)
  CHECK 14, a1, 0x115AA5A5
  sb    a0, 7(s0)
  lw    a1, 4(s0)
  CHECK 15, a1, 0x5A5AA5A5

# Halfword stores into both halves
  li    a0, 0xFFFFBEEF
  sh    a0, 8(s0)
  li    a0, 0x0000DEAD
  sh    a0, 10(s0)
  lw    a1, 8(s0)
  CHECK 16, a1, 0xDEADBEEF
  lh    a1, 10(s0)
  CHECK 17, a1, 0xFFFFDEAD

# Negative offsets and the far end of the RAM
  addi  s1, s0, 64
  li    a0, 0x01020304
  sw    a0, -4(s1)
  lw    a1, 60(s0)
  CHECK 18, a1, 0x01020304
  li    s2, 0x1FFFC
  li    a0, 0xCAFEF00D
  sw    a0, -0x300(s2)
  lw    a1, -0x300(s2)
  CHECK 19, a1, 0xCAFEF00D

# Load into x0 leaves it 0, and a store of x0 writes 0
  lw    zero, 0(s0)
  CHECK 20, zero, 0
  sw    zero, 0(s0)
  lw    a1, 0(s0)
  CHECK 21, a1, 0

# Loads of the program image below PROTECT_END
  la    s3, image_word
  lw    a1, 0(s3)
  CHECK 22, a1, 0x89ABCDEF
  lbu   a1, 3(s3)
  CHECK 23, a1, 0x89

  j     pass

  .section .rodata
  .align 2
image_word:
  .word 0x89ABCDEF
