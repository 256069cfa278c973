# DATABASE
# REPAIR_STAGE is cts (4_1_cts.odb, placement parasitics) or grt (5_1_grt.odb,
# global routes).
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(REPAIR_STAGE)
set database [dict get {cts 4_1_cts.odb grt 5_1_grt.odb} $stage]
set session_db $::env(RESULTS_DIR)/$database
read_db $session_db

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] pre_place_padding.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc estimate {} {
  if {$::stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

proc in_increment {body} {
  if {$::stage eq "grt"} {
    global_route -start_incremental
  }
  uplevel 1 $body
  detailed_placement
  if {$::stage eq "grt"} {
    global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_modes.rpt
  }
  estimate
}

estimate
report_scenes before

# TEST NETS
# test_mode and scan_en are constant in both modes, so repair_design would
# leave their clock-gate enables and scan output gates with slews of several
# nanoseconds. They are repaired with the constants lifted.
in_increment {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design_helper
  set_mode func
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_mode shift
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}
report_scenes design

# SETUP AND HOLD
# Setup is repaired on every failing endpoint, and hold then only where the
# setup of both modes keeps its margin. On global routes setup aims 0.1 ns
# further, since the detailed routes differ from the global ones.
set setup_margin [expr {$stage eq "grt" ? 0.1 : 0.0}]
in_increment {
  repair_timing_helper -setup -setup_margin $setup_margin
  repair_timing_helper -hold
}
report_scenes repaired
check_placement -verbose

if {$stage eq "grt"} {
  source [file join [file dirname [info script]] post_global_route.tcl]
  write_guides $::env(RESULTS_DIR)/route.guide
} else {
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/$database
