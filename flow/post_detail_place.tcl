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
global_connect
