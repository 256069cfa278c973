# Port buffers and repair buffers come without supply connections, so they
# join VDD and VSS here and the placed database is complete.
global_connect

# SETUP REPAIR
# Placement leaves long wires and the repair_design buffer trees on paths that
# synthesis mapped without wires. They are repaired here with ideal clocks,
# so the placed figure is the one the tree starts from.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
detailed_placement

# SUPPLIES
# global_connect skips dont_touch cells, so the SRAM output buffers are
# released while it runs.
set sram_buffers [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] sram_out_*]
foreach name $sram_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
global_connect
foreach name $sram_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
