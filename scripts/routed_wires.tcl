# ROUTED WIRES
set block [ord::get_db_block]
set routed_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed_wires 1
    break
  }
}
if {$routed_wires} {
  # The clock scripts name each net after the cell that drives it, and SPEF
  # reads such a net's nodes as that cell's pins and drops them. The nets are
  # renamed in this session only, ahead of the extraction.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] routed_wires_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}
