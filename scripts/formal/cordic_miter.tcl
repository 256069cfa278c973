yosys -import

# STAGES
read_slang $::env(NEW_STAGE) $::env(OLD_STAGE) $::env(PAIR) --top stage_new --top stage_old
yosys proc
opt_clean
check -assert

# REGISTERS
# Both stages register their three outputs on one clock with no reset or
# enable, so equal next states give equal outputs in every cycle. Each
# register becomes a wire from D to Q, and the miter compares next states.
select -assert-count 3 stage_new/t:\$dff
select -assert-count 3 stage_old/t:\$dff
select -assert-count 6 t:\$*ff* t:\$*latch* t:\$mem*
techmap -map [file join [file dirname [info script]] dff_as_wire.v]
select -assert-none t:\$*ff*

# MITER
miter -equiv -flatten stage_new stage_old miter
hierarchy -top miter
techmap
opt -fast
aigmap
opt_clean -purge
check -assert
write_blif -gates -noalias $::env(MITER)
