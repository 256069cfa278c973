# Joins to the supplies the cells of a routed database that were left on no
# supply net, as the routed run r12 left its trunk, tap and leaf cells. Only
# logical connections change: the cells already sit on the rails, so the
# wires and the GDS stay as they are.
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
global_connect

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
utl::info FLW 970 "Supplies: $released cells released from dont_touch, $open supply pins still on no net."
if {$open > 0} {
  error "$open supply pins are still on no net"
}
write_db $::env(ECO_DB)
