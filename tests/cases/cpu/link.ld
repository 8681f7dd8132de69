/* ============================================================================
 * link.ld
 * Layout of the CPU unit test programs
 * ============================================================================ */

OUTPUT_ARCH(riscv)
ENTRY(_start)

SECTIONS
{
  .text 0 : { KEEP(*(.text.start)) *(.text .text.*) }
  .rodata : { *(.rodata .rodata.*) }

  /* Above PROTECT_END of the bench (0x1000) */
  .data 0x10000 : { *(.data .data.*) }

  /DISCARD/ : { *(.comment) *(.riscv.attributes) *(.note .note.*) }
}
