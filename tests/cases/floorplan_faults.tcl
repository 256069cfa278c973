read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# ROTATED MACRO
set macro [$block findInst u_code1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# SAMPLE CLOCK PIN ON THE EAST EDGE
set east [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name smp_clk -layer met3 -location [list $east 500] -pin_size {1.0 0.3} -force_to_die_boundary

# BROKEN CHAIN LINK
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
    break
  }
}

write_db $::env(BAD_DB)
