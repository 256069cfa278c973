# The wires are extracted in a session of their own, because the extractor
# reorders the wires that it reads, and a database written after it holds
# paths that the detailed router rejects (DRT-1010). Each corner gets the
# kit's OpenRCX rules for its own extreme, the maximum rules for the slow
# corner and the minimum rules for the fast one; the typical corner, on
# which flow/eco_clock_gates.tcl judges the clock pin slew, gets the nominal
# rules.
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] pre_final_report.tcl]

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min typ nom} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
