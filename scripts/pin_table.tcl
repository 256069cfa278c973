if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  puts stderr "pin_table: set DB to a database with placed pins"
  exit 2
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# Die edge of a pin shape
proc side_of {box} {
  set die $::die
  set sides {}
  if {[$box xMin] == [$die xMin]} {
    lappend sides west
  }
  if {[$box xMax] == [$die xMax]} {
    lappend sides east
  }
  if {[$box yMin] == [$die yMin]} {
    lappend sides south
  }
  if {[$box yMax] == [$die yMax]} {
    lappend sides north
  }
  if {[llength $sides] != 1} {
    return ""
  }
  return [lindex $sides 0]
}

set side_order {west 0 south 1 east 2 north 3}
set failures 0

# SIGNAL PINS
set signal_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts stderr "pin_table: $name has [llength $boxes] placed shapes, one is expected"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  set side [side_of $box]
  if {$side eq ""} {
    puts stderr "pin_table: $name at ([um [$box xMin]], [um [$box yMin]]) is not on exactly one die edge"
    incr failures
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$side in {west east} ? $y : $x}]
  lappend signal_rows [list [dict get $side_order $side] $along $name \
    [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] [um $x] [um $y]]
}

# SUPPLY PINS
# The supply pins are the ends of the met5 straps. Overlapping shapes at one
# strap end are merged, and a side whose ends keep one pitch is given as a
# range.
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set ends [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      if {$side eq ""} {
        puts stderr "pin_table: a $name shape at ([um [$box xMin]], [um [$box yMin]]) is not on exactly one die edge"
        incr failures
        continue
      }
      set upright [expr {$side in {west east}}]
      set along [expr {$upright ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      set across [expr {$upright ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
      set key [list $side [[$box getTechLayer] getName] {*}$along]
      if {[dict exists $ends $key]} {
        lassign [dict get $ends $key] low high
        set across [list [expr {min($low, [lindex $across 0])}] [expr {max($high, [lindex $across 1])}]]
      }
      dict set ends $key $across
    }
  }
  if {[dict size $ends] == 0} {
    puts stderr "pin_table: supply pin $name has no shape"
    incr failures
    continue
  }

  # Centres along and across the edge, for each side and layer
  set groups [dict create]
  dict for {key across} $ends {
    lassign $key side layer low high
    lassign $across inner outer
    dict lappend groups [list $side $layer] [list [expr {($low + $high) / 2}] [expr {($inner + $outer) / 2}]]
  }
  dict for {group centres} $groups {
    lassign $group side layer
    set upright [expr {$side in {west east}}]
    set centres [lsort -integer -index 0 $centres]
    set positions [lmap centre $centres {lindex $centre 0}]
    set across [lsort -unique [lmap centre $centres {lindex $centre 1}]]
    set steps [lsort -unique [lmap first [lrange $positions 0 end-1] second [lrange $positions 1 end] \
      {expr {$second - $first}}]]
    set count [llength $positions]
    set direction [string tolower [$bterm getIoType]]
    if {[llength $across] == 1 && [llength $steps] == 1} {
      set range "[um [lindex $positions 0]] to [um [lindex $positions end]] every [um [lindex $steps 0]] ($count)"
      set fixed [um [lindex $across 0]]
      set coordinates [expr {$upright ? [list $fixed $range] : [list $range $fixed]}]
      lappend supply_rows [list [dict get $side_order $side] [lindex $positions 0] $name $direction $side $layer \
        {*}$coordinates]
    } else {
      foreach centre $centres {
        lassign $centre along across
        lappend supply_rows [list [dict get $side_order $side] $along $name $direction $side $layer \
          [um [expr {$upright ? $across : $along}]] [um [expr {$upright ? $along : $across}]]]
      }
    }
  }
}

if {[llength $supply_rows] == 0} {
  puts stderr "pin_table: the database has no supply pins"
  incr failures
}

if {$failures > 0} {
  puts stderr "pin_table: $failures pins or shapes left out of the table"
  exit 1
}

# TABLE
set rows [concat \
  [lsort -integer -index 0 [lsort -integer -index 1 $signal_rows]] \
  [lsort -integer -index 0 [lsort -integer -index 1 $supply_rows]]]
set header {pin direction side layer "x (um)" "y (um)"}
set widths {}
foreach column {0 1 2 3 4 5} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row [expr {$column + 2}]]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]

puts $rule
puts [string trimright [join [lmap text $header width $widths {format %-*s $width $text}] " "]]
puts $rule
foreach row $rows {
  puts [string trimright [join [lmap text [lrange $row 2 end] width $widths {format %-*s $width $text}] " "]]
}
puts $rule
