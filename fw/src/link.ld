/* ============================================================================
 * link.ld
 * Firmware layout in the 128 KB CPU RAM
 * ============================================================================ */

OUTPUT_ARCH(riscv)
ENTRY(_start)

RAM_SIZE   = 128K;
STACK_SIZE = 4K;

MEMORY
{
  ram (rwx) : ORIGIN = 0, LENGTH = 128K
}

SECTIONS
{
  /* Protected image: code, constants and the load copy of .data */
  .text 0 :
  {
    KEEP(*(.text.start))
    *(.text .text.*)
  } > ram

  .rodata :
  {
    *(.rodata .rodata.* .srodata .srodata.*)
    . = ALIGN(4);
  } > ram

  __data_load    = ALIGN(4);
  __protect_end  = ALIGN(__data_load + SIZEOF(.data), 256);

  /* Writable RAM */
  .data __protect_end : AT(__data_load)
  {
    __data_start = .;
    *(.data .data.*)
    __global_pointer$ = . + 0x800;
    *(.sdata .sdata.*)
    . = ALIGN(4);
    __data_end = .;
  } > ram

  .bss (NOLOAD) :
  {
    __bss_start = .;
    *(.sbss .sbss.* .bss .bss.* COMMON)
    . = ALIGN(4);
    __bss_end = .;
  } > ram

  __stack_top    = ORIGIN(ram) + RAM_SIZE;
  __stack_bottom = __stack_top - STACK_SIZE;

  ASSERT(__bss_end <= __stack_bottom, "RAM overflow into the stack")

  /DISCARD/ : { *(.comment) *(.riscv.attributes) *(.note .note.*) *(.eh_frame*) }
}
