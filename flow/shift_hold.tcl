# In shift mode every input is timed from its pin against scan_clk and reaches
# its first flop ahead of the scan_clk tree, which the flow's func constraints
# never show. This stage reads the tree database with the shift constraints
# alone, since the func constraints' reference-pin delays cannot be unset.
set ::clock_tree_built 1
file copy -force $::env(SHIFT_SDC) $::env(RESULTS_DIR)/4_1_shift.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_1_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TEST NETS
# test_mode and scan_en are constant in both modes, so repair_design never
# buffered them, and their clock-gate enables and scan output gates were left
# with slews of several nanoseconds. They are repaired with the constants lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design_helper
set_case_analysis 1 [get_ports {test_mode scan_en}]

# HOLD
report_worst_slack -min -digits 3
repair_timing_helper -hold
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
