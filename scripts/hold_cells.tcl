# DATABASE
read_db $::env(CHECK_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
}
set margin $::env(MARGIN)

# HOLD BUFFERS
# The resizer names every hold buffer hold*.
set count 0
set worst 1e30
set worst_pin ""
foreach inst [get_cells hold*] {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "FAIL  no timed hold buffer found"
  exit 1
}
set status [expr {$worst >= $margin ? "PASS" : "FAIL"}]
puts [format "%s  %d hold buffers, worst setup slack %.3f ns at %s (at least %.3f)" $status $count $worst $worst_pin $margin]
exit [expr {$status eq "PASS" ? 0 : 1}]
