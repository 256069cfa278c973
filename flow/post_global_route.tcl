# ANTENNAS
# The clock nets were held fixed through the tree building and the repairs.
# Antenna repair must be able to add diodes and jumpers to them, so they are
# released here, once no resizing is left.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Diodes and jumpers join the supplies like every other cell.
global_connect
