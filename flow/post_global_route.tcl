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

# SUPPLIES
# global_connect skips cells marked dont_touch, which the trunk, tap and leaf
# cells are from flow/clock_trunk.tcl on, so in run r12 4,232 of their supply
# pins were on no net. They are released here, where no repair follows, and
# joined to the supplies with the diodes and jumpers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
