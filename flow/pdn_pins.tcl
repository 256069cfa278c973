# FEED PINS
# The chip grid joins this block at the ends of the met5 straps on the east
# and west edges, so the supply pins are placed there and nowhere else.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      set width [expr {[$box yMax] - [$box yMin]}]
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $width}] [expr {[$die xMax] - $width}] [$die xMax]] {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
          $bpin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 921 "No met5 strap of $net_name reaches the east or west edge."
  }
  utl::info FLW 922 "$net_name: $count feed pins at the ends of the met5 straps"
}
