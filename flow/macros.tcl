source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# FIND MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set planned [dict keys [dict merge $::plan_north_row $::plan_south_row]]
foreach name [dict keys $macros] {
  if {$name ni $planned} {
    utl::error FLW 901 "Macro $name has no place in the floorplan plan."
  }
}
foreach name $planned {
  if {![dict exists $macros $name]} {
    utl::error FLW 902 "Macro $name of the plan is missing from the netlist."
  }
}

# NORTH ROW
set x [expr {$core_left + $::plan_north_zone + $::plan_channel}]
set top [plan_north_top $core_top]
foreach {name orient} $::plan_north_row {
  set master [[dict get $macros $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name $name -location [list $x [expr {$top - $height}]] -orientation $orient -exact
  set x [expr {$x + $width + $::plan_channel}]
}

# SOUTH ROW
set x [expr {$core_left + $::plan_south_zone + $::plan_channel}]
foreach {name orient} $::plan_south_row {
  set master [[dict get $macros $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name $name -location [list $x [plan_south_bottom $core_bottom $height]] -orientation $orient -exact
  set x [expr {$x + $width + $::plan_channel}]
}

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# CHANNELS
# Each face that carries signal pins gets a soft blockage as deep as the
# channel, so the placer leaves the channel to the router while repair
# buffers may still land there.
set depth [expr {round($::plan_channel * $dbu)}]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list \
      west [expr {[$pin xMin] - $x1}] east [expr {$x2 - [$pin xMax]}] \
      south [expr {[$pin yMin] - $y1}] north [expr {$y2 - [$pin yMax]}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    if {$face ni $faces} {
      lappend faces $face
    }
  }
  foreach face $faces {
    switch $face {
      west  { set area [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
      east  { set area [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
      south { set area [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
      north { set area [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
    }
    lassign $area bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, [$core xMin])}]
    set by1 [expr {max($by1, [$core yMin])}]
    set bx2 [expr {min($bx2, [$core xMax])}]
    set by2 [expr {min($by2, [$core yMax])}]
    if {$bx2 > $bx1 && $by2 > $by1} {
      set blockage [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
      $blockage setSoft
    }
  }
  utl::info FLW 903 "[$inst getName]: [$inst getOrient], channels on [join $faces {, }]"
}
