set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Every flop becomes its scan twin, and every clock gate that synthesis
# inferred becomes the gate with a test enable, which scan_en opens so that
# shifting reaches the registers behind it. The twin keeps the old name and
# every old connection. Its scan data and enable inputs are left open for the
# stitch after global placement, which also builds the scan enable tree from
# the placed locations, so the placer's timing repair never meets a single
# scan_en net of 18,000 pins.
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+|dlclkp)_([0-9]+)$} $master_name -> base size]} {
    continue
  }
  set twin_name sky130_fd_sc_hd__s${base}_$size
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "No scan twin $twin_name for [$inst getName]."
  }

  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst

  if {$base eq "dlclkp"} {
    incr gates
  } else {
    incr flops
  }
}

# A flop or latch left without a scan input would break a chain.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df|dl[rx])} $master_name]} {
    utl::error FLW 932 "[$inst getName] ($master_name) has no scan input."
  }
}
utl::info FLW 933 "Scan twins: $flops flops and $gates clock gates."
