# The changed nets of flow/eco_timing.tcl are routed in a session of their
# own, which can start again from 5_4_eco_placed.odb.
set ::clock_tree_built 1
file copy -force $::env(FUNC_SDC) $::env(RESULTS_DIR)/5_4_eco.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco.sdc
set block [ord::get_db_block]

# PIN ACCESS
# A cell placed or resized beside a routed pin can leave that pin without an
# access point for its old wire, and the router then stops (DRT-1231 on an
# untouched reset pin in run r16). Every net with a pin within six sites of a
# new, resized or moved cell (5_4_eco_changed.txt from flow/eco_timing.tcl),
# or a row above or below it, is routed again. Run r21 took the cells on
# every changed net instead, 2,207 of them, and routed 18,605 more nets.
set margin_x [expr {6 * [[lindex [$block getRows] 0] getSpacing]}]
set margin_y [[[lindex [$block getRows] 0] getSite] getHeight]
set stream [open $::env(RESULTS_DIR)/5_4_eco_changed.txt]
set changed_insts [lsearch -all -inline -not -exact [split [read $stream] \n] {}]
close $stream
proc release_beside {block names margin_x margin_y} {
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 974 "Changed cell $name is not in the database."
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }

  # Cells are binned by row band, so that each box is tested against its own
  # rows only.
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box yMin] / $margin_y}] $inst
  }
  set released 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set band [expr {$y1 / $margin_y - 1}]} {$band <= $y2 / $margin_y} {incr band} {
      if {![dict exists $bins $band]} {
        continue
      }
      foreach inst [dict get $bins $band] {
        set other [$inst getBBox]
        if {[$other xMax] < $x1 || [$other xMin] > $x2 || [$other yMax] < $y1 || [$other yMin] > $y2} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
          }
        }
      }
    }
  }
  return $released
}
set released [release_beside $block $changed_insts $margin_x $margin_y]

# Pins that stopped an earlier try with DRT-1231 (5_4_eco_access.txt, see
# the Makefile's eco-route): their nets, and the nets beside their cells,
# are routed again too.
set access_file $::env(RESULTS_DIR)/5_4_eco_access.txt
set access_insts {}
if {[file exists $access_file]} {
  set stream [open $access_file]
  foreach pin_name [lsearch -all -inline -not -exact [split [read $stream] \n] {}] {
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 975 "No cell for the pin $pin_name of 5_4_eco_access.txt."
    }
    set wire [[[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
    lappend access_insts [$inst getName]
  }
  close $stream
  incr released [release_beside $block $access_insts $margin_x $margin_y]
}
utl::info FLW 972 "ECO routing: [llength $changed_insts] changed cells and [llength $access_insts] cells of pins without access, $released more nets routed again beside them."

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# As in the flow's routing step. repair_antennas leaves alone a net that has
# diodes already (GRT-0243), which kept scan_feed_west over its met3 ratio in
# run r12. Removing such a net's diodes before a round made repair_antennas
# crash on the removed cells (run r16), so the net is left to the report.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL AND SUPPLIES
# global_connect skips cells marked dont_touch, and the repair keeps the
# output port buffers so: in run r23 the three new scan_out buffers were left
# on no supply net. No repair follows, so the marks go first, as after
# global routing (flow/post_global_route.tcl).
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
