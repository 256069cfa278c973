# RESOLVED CONSTRAINTS
# The helpers of sdc.tcl measure clock arrivals, which they can only do with
# one mode loaded, so a two-mode session reads each mode as written here.
read_db $::env(RESOLVE_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(RESOLVE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_sdc -no_timestamp $::env(RESOLVE_OUT)
