# SRAM OUTPUT BUFFERS
# An SRAM read port drives at most 27.6 fF in its typical-only view, and a
# routed output reached 212 fF across the channel in run r16. Each output that
# has loads gets a buffer in the first row outside the keep-out, facing its
# pin, placed FIRM and dont_touch so that neither the placer nor a repair
# moves it away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::plan_keepout * $dbu)}]
set buffer_cell sky130_fd_sc_hd__buf_8
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$buffer_master getWidth]

# Occupied spans per row, from the taps already placed.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# The row nearest to edge on the side away from the macro (below or above)
# that reaches 20 um past x on both sides.
proc facing_row {rows edge x side} {
  set best ""
  set best_gap 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] + 20000 > $x || [$box xMax] - 20000 < $x} {
      continue
    }
    set gap [expr {$side eq "below" ? $edge - [$box yMax] : [$box yMin] - $edge}]
    if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

# Nearest free site to x in a row, searched outwards one site at a time.
proc free_x {row x width site_width} {
  upvar #0 taken taken
  set box [$row getBBox]
  set origin [$box xMin]
  set start [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  set key [$box yMin]
  set spans [expr {[info exists taken($key)] ? $taken($key) : {}}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < $origin || $candidate + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken($key) [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  utl::error FLW 911 "No free site near [expr {$x / 1000.0}] um in row [$row getName]."
}

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pin [$iterm getBBox]
    set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
      set row [facing_row $rows [expr {[$macro_box yMin] - $keepout}] $center below]
    } else {
      set row [facing_row $rows [expr {[$macro_box yMax] + $keepout}] $center above]
    }
    if {$row eq ""} {
      utl::error FLW 912 "No row faces [$inst getName]/[[$iterm getMTerm] getName]."
    }
    set x [free_x $row [expr {$center - $buffer_width / 2}] $buffer_width $site_width]
    set y [[$row getBBox] yMin]

    set pin_name [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
    set unit [lindex [split [$inst getName] .] 0]
    set name "sram_out_${unit}_${pin_name}"
    set created [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name $name -net_name "${name}_net" \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set buffer [sta::sta_to_db_inst $created]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    incr count
  }
}
utl::info FLW 914 "Placed $count SRAM output buffers."
