# FINAL DATABASE
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] pre_final_report.tcl]
set out $::env(HANDOFF_DIR)
file mkdir $out

# NETLISTS
write_verilog $out/clarion_corr.v
write_verilog -include_pwr_gnd $out/clarion_corr_power.v

# ABSTRACT
# Every layer that the block uses is blocked over its occupied area, so the
# chip routes over it only on met5, between the straps.
write_abstract_lef -bloat_occupied_layers $out/clarion_corr.lef

# PARASITICS
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $out/clarion_corr_$corner.spef
}
