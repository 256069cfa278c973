# PORT BUFFERS
# Every switching port meets a buffer, not logic (signoff electrical). The
# floorplan buffers the ports, but the scan stitch (flow/scan_stitch.tcl)
# joins the scan ports afterwards, so in run r21 scan_in[2] drove a flop's
# SCD pin and scan_out[0], [6] and [7] were driven by their test_mode AND
# gates. Each port whose net is not a single buffer pin gets a buffer at the
# port; placement of the new cells is left to the caller.
proc buffer_ports_named {pattern cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 985 "Port $name has no net."
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 \
        && [regexp {__(buf|clkbuf)_[0-9]+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set base [string map {[ _ ] ""} $name]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
        -buffer_name ${base}_port_ -net_name ${base}_port_net_]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -location $location \
        -buffer_name ${base}_port_ -net_name ${base}_port_net_]
    }
    lappend added [sta::sta_to_db_inst $buffer]
  }
  utl::info FLW 986 "[llength $added] ports matching $pattern given a buffer."
  return $added
}
