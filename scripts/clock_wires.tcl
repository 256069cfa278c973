# Routed wire of each trunk, spine and scan feed net of the clock trees, by
# layer, on the routed database named by WIRE_DB. These nets drive no
# register, so the global route keeps them on met3 and met4
# (flow/pre_global_route.tcl), and wire on met1 or met2 beyond the pin access
# shows a route that left those layers. A report,
# not a check: it fails only when a net has no routed wire (as on 4_cts.odb)
# or no net is found.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set pattern {^(clk_trunk|clk_spine|scan_feed)}

proc length_of {lengths layer {default 0.0}} {
  if {[dict exists $lengths $layer]} {
    return [dict get $lengths $layer]
  }
  return $default
}

# Length by layer of one net's routed wire, in um, and its via count.
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set vias 0
  set last ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 { set last "" }
      4 - 5 {
        set layer [[$decoder getLayer] getName]
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / 1000.0}]
          dict set lengths $layer [expr {[length_of $lengths $layer] + $length}]
        }
        set last $point
      }
      6 - 7 { incr vias }
      12 { break }
    }
  }
  return [list $lengths $vias]
}

set nets 0
set low_total 0.0
set total 0.0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![regexp $pattern [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL  [$net getName] has no routed wire"
    exit 1
  }
  lassign [wire_layers $wire] lengths vias
  set low [expr {[length_of $lengths met1 0.0] + [length_of $lengths met2 0.0]}]
  set sum 0.0
  set parts {}
  foreach layer {li1 met1 met2 met3 met4 met5} {
    set length [length_of $lengths $layer 0.0]
    set sum [expr {$sum + $length}]
    lappend parts [format "%s %6.0f" $layer $length]
  }
  puts [format "%-36s %s  vias %3d  pins %2d" [$net getName] [join $parts "  "] $vias [llength [$net getITerms]]]
  set low_total [expr {$low_total + $low}]
  set total [expr {$total + $sum}]
  incr nets
}
if {$nets == 0} {
  puts "FAIL  no net matches $pattern"
  exit 1
}
puts [format "INFO  %d nets, %.0f um of wire, %.0f um of it on met1 and met2" $nets $total $low_total]
