# FINAL DATABASE
# With several corners loaded, a written view takes the slow corner's
# clock-to-output delays at the fast one, so each corner and mode has a
# session to itself.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] pre_final_report.tcl]
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
# write_timing_model counts the driving cell of an input port into every
# arc from that port, so the integrator's own drivers would be counted twice.
# The view is written from the resolved constraints without set_driving_cell.
set channel [open $out/clarion_corr_$mode.sdc]
set kept {}
set dropped 0
foreach line [split [read $channel] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $channel
if {$dropped == 0} {
  utl::error FLW 990 "clarion_corr_$mode.sdc has no set_driving_cell line: the written constraints have changed."
}
set view_sdc $out/view_$mode.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc
read_spef $out/clarion_corr_[dict get {ss slow tt typical ff fast} $corner].spef
set name clarion_corr_${mode}_$corner
write_timing_model -library_name $name -cell_name clarion_corr $out/$name.lib

# The SRAM arcs rest on typical-only views with a 10% derate, so the view
# says so at its head.
set channel [open $out/$name.lib]
set text [read $channel]
close $channel
set channel [open $out/$name.lib w]
puts $channel "/* SRAM timing inside this view is an estimate from typical-only SRAM views with a 10% derate. */"
puts -nonewline $channel $text
close $channel
