# SRAM INPUT ANTENNAS
# A long met3 or met4 wire into an SRAM input pin breaks the antenna rule
# even with diodes beside the pin: in run r21 three such nets (din0[7] of
# u_csum_l1, addr0[4] and din0[1] of u_sbuf_l5) kept ratios of 2,460 to
# 3,600 through every round of repair_antennas. The wire is cut at its
# cause: a buffer placed next to the pin drives the pin over a short wire,
# and the long wire ends at the buffer's input, which has four times the
# gate area of the SRAM pin and can take diodes of its own.
set ::macro_antenna_cell sky130_fd_sc_hd__buf_4

# Pins of macros named in a check_antennas report, as {inst pin} pairs.
proc macro_antenna_pins {report} {
  set block [ord::get_db_block]
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst pin master]} {
      continue
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      utl::error FLW 981 "Antenna report names an unknown master $master."
    }
    if {[$db_master isBlock]} {
      lappend pins [list [string map {\\ ""} $inst] $pin]
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Inserts a buffer at each pin, just outside the macro's keep-out on the
# side of the pin, and returns the new cells. Legalization is left to the
# caller's detailed_placement.
proc buffer_macro_pins {pins tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round($::plan_keepout * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set created {}
  foreach pair $pins {
    lassign $pair inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 982 "No instance $inst_name for an antenna pin."
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set macro_box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
      set y [expr {[$macro_box yMin] - $keepout - 2 * $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + $keepout + $row_height}]
    }
    set suffix [string map {[ _ ] ""} $pin_name]
    set unit [lindex [split $inst_name .] 0]
    set name "sram_in_${tag}_${unit}_${suffix}_"
    set buffer [insert_buffer -buffer_cell $::macro_antenna_cell -net [$net getName] \
      -load_pins [list "$inst_name/$pin_name"] -buffer_name $name -net_name "${name}_net" \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    lappend created [sta::sta_to_db_inst $buffer]
  }
  utl::info FLW 983 "Buffered [llength $pins] SRAM input pins over antenna limits."
  return $created
}

# LONG WIRES
# repair_design judges a fix by its own wire estimate, which on the routed
# database is a wire-load model for every wire that it adds (EST-0027), so a
# long wire that the extracted wires put over the slew limit can stay: in
# run r25 net20267, a buf_16 driving three scan enable pins 2 mm away, kept
# 1.88 ns at ss through both rounds. Each net with a load pin over the limit
# in the report gets a buffer halfway between its driver and those loads,
# which then drives them, so each half carries about a quarter of the wire's
# RC delay. Placement of the new cells is left to the caller.
proc slew_violators {report} {
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc repeat_long_wires {report cell tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach name [slew_violators $report] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 991 "Slew report names an unknown pin $name."
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    dict lappend by_net [$net getName] [list $iterm $pin]
  }
  set created {}
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set x 0
    set y 0
    foreach load $loads {
      lassign [[[lindex $load 0] getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
    }
    set x [expr {($dx + $x / double([llength $loads])) / 2.0 / $dbu}]
    set y [expr {($dy + $y / double([llength $loads])) / 2.0 / $dbu}]
    set name "repeater_${tag}_[llength $created]_"
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {lindex $load 1}] \
      -buffer_name $name -net_name "${name}_net" -location [list $x $y]]
    lappend created [sta::sta_to_db_inst $buffer]
  }
  utl::info FLW 992 "[llength $created] long wires over the slew limit given a repeater."
  return $created
}
