# CLOCK GATES OVER THE CLOCK PIN SLEW
# Sign-off bars a slew over 150 ps at a register's clock pin at the typical
# corner. The tree builder leaves up to six registers on each clock gate, and
# the largest gate, sdlclkp_4, reaches 150 ps at about 47 fF on the tt view:
# run r34 left two gates that drive six ch_last_word flops each over 80 um
# at 159 ps (50 fF, 36 fF of it wire). A stronger cell ahead of such a gate
# leaves its output slew as it is, since the gate's output stage sets it.
# So a gate whose registers reach CLOCK_GATE_SLEW (margin under the bar, see
# flow/config.mk) on the typical wires (flow/eco_extract.tcl) is split:
# flow/eco_timing.tcl gives the half of its registers that lies further from
# it a second gate of the same master, on the same clock, enable and test
# enable nets, placed among them.
#
# This session only judges, and writes one line for each gate to split into
# 5_4_eco_gates.txt: the gate, the place of the new gate in database units,
# and the clock pins that move to it. An empty file splits nothing.
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] pre_final_report.tcl]
set block [ord::get_db_block]
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(RESULTS_DIR)/5_4_eco_typ.spef

set limit $::env(CLOCK_GATE_SLEW)
set gates 0
set lines {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]] && \
      ![string match *__dlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 963 "No timing pin for $name."
    }
    set slew [expr {[get_property $pin slew_max] * 1000.0}]
    if {$slew > $worst} {
      set worst $slew
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      utl::error FLW 960 "No place for the clock pin $name."
    }
    lappend sinks [list $name $x $y]
  }
  if {$worst < $limit || [llength $sinks] < 2} {
    continue
  }

  # The registers are halved across their wider spread, and the half whose
  # centre lies further from the gate goes to the new gate.
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$inst getLocation] gate_x gate_y
  set best -1
  foreach group $groups {
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
    if {$distance > $best} {
      set best $distance
      set moved [list $cx $cy [lmap sink $group {lindex $sink 0}]]
    }
  }
  lassign $moved cx cy pins
  lappend lines [list [$inst getName] $cx $cy {*}$pins]
  utl::info FLW 961 [format "Clock gate %s: %d registers, %.1f ps at tt; %d move to a second gate." \
    [$inst getName] [llength $sinks] $worst [llength $pins]]
}
set stream [open $::env(RESULTS_DIR)/5_4_eco_gates.txt w]
foreach line $lines {
  puts $stream $line
}
close $stream
utl::info FLW 962 "Clock gates: $gates read, [llength $lines] to split at $limit ps or more."
