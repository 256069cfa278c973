# The routed database is repaired with extracted wires in one session a mode,
# since a session holds one set of constraints. The shift session repairs
# hold and leaves its changed nets unrouted. The func session repairs slew,
# capacitance, setup and hold and routes the changed nets globally, and
# flow/eco_route.tcl routes them in detail. Only new and resized cells move.
set mode $::env(ECO_MODE)
set stage [dict get {shift {5_route 5_4_eco_shift} func {5_4_eco_shift 5_route}} $mode]
set sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set ::clock_tree_built 1
file copy -force $sdc $::env(RESULTS_DIR)/5_4_eco_$mode.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design [lindex $stage 0].odb 5_4_eco_$mode.sdc
set block [ord::get_db_block]

# A clock net that shares its name with a cell cannot be read back from SPEF,
# so the nets are renamed here as they are for the final report.
source [file join [file dirname [info script]] pre_final_report.tcl]

# GLOBAL ROUTES
# The incremental global router needs routes of its own to start from, so the
# func session routes every net globally first. Wires already in the database
# stay, and the nets left unrouted by the shift session get guides. The global
# router drops the parasitics that STA holds, so they are read after it.
source [file join [file dirname [info script]] pre_global_route.tcl]
remove_fillers
if {$mode eq "func"} {
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
}

# EXTRACTED WIRES
# From flow/eco_extract.tcl, run on the same database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_${mode}_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins of every signal net, with the master and place of each cell, so that
# the nets that the repair changes can be found afterwards.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins $block]

# REPAIR
if {$mode eq "func"} {
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
} else {
  # test_mode and scan_en are held constant by the shift constraints, and
  # their nets are repaired with the constants lifted, as after the tree.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -verbose
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin 0.1 -verbose
}

# PLACEMENT
# Cells that kept their master are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
utl::info FLW 971 "ECO $mode: $added cells added, $changed nets to route again."

if {$mode eq "shift"} {
  orfs_write_db $::env(RESULTS_DIR)/[lindex $stage 1].odb
  exit
}

# GLOBAL ROUTES OF THE CHANGED NETS
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_repaired.rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func_placed.odb
