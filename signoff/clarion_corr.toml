include = "signoff/clarion_corr.limits.toml"
design = "design.json"

# MACROS
# The bench simulates the kit's Verilog models, which signoff reads with their
# access printout turned off.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
