source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Pins sit on the routing track nearest to their planned place.
proc on_track {layer_name position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# PLACEMENT
foreach {group edge start pitch names} $::plan_pin_groups {
  set layer [dict get $::plan_pin_layers $edge]
  set length [expr {$edge in {west east} ? $die_top - $die_bottom : $die_right - $die_left}]
  set position [plan_along $edge $length $start]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "Port $name of pin group $group is not in the design."
    }
    switch $edge {
      west {
        set location [list $die_left [on_track $layer $position]]
        set size {1.0 0.3}
      }
      east {
        set location [list $die_right [on_track $layer $position]]
        set size {1.0 0.3}
      }
      south {
        set location [list [on_track $layer $position] $die_bottom]
        set size {0.3 1.0}
      }
      north {
        set location [list [on_track $layer $position] $die_top]
        set size {0.3 1.0}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Every signal port must be in the plan, so none is left to the pin placer.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {$bpins eq "" || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "Port [$bterm getName] has no place in the pin plan."
  }
}
