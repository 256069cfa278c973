OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
    IMEM (rx) : ORIGIN = 0x00000000, LENGTH = 2K
    DMEM (rw) : ORIGIN = 0x10000000, LENGTH = 2K
}

SECTIONS
{
    .text : { *(.text .text.*) } > IMEM
    .data : { *(.rodata .rodata.* .data .data.* .sdata .sdata.*) } > DMEM
    .bss (NOLOAD) : { *(.bss .bss.* .sbss .sbss.* COMMON) } > DMEM
}

/* The image loads the instruction memory only, so data must start zeroed
   or be written by the program. */
ASSERT(SIZEOF(.data) == 0, "initialized data cannot be loaded")
