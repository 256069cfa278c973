source [file join [file dirname [info script]] pre_place_padding.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
# Taps and sample drivers have a small input, so that a segment driver
# carries ten of them, and the drive for six leaves.
set small_inverter [$db findMaster sky130_fd_sc_hd__clkinv_8]

proc add_stage {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc pin_of {inst_name pin} {
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 950 "Net [$net getName] has no driver."
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of a wrapper instance, such as a clock multiplexer.
proc cells_of {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix.*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc place_group {cells x y} {
  set step [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set offset 0
  foreach inst $cells {
    move_to $inst [expr {$x + $offset}] $y
    incr offset $step
  }
}

# Compact patches of about size loads each, cut from columns of the loads'
# bounding box, and none wider or taller than span. An SRAM clock pin is a
# patch of its own. Each load is a list {x y iterm}.
proc patches {loads size span} {
  set groups {}
  set flops {}
  foreach load $loads {
    if {[[[lindex $load 2] getInst] isBlock]} {
      lappend groups [list $load]
    } else {
      lappend flops $load
    }
  }
  set count [expr {int(ceil([llength $flops] / double($size)))}]
  set columns [expr {max(1, int(ceil(sqrt($count))))}]
  set flops [lsort -integer -index 0 $flops]
  set per_column [expr {double([llength $flops]) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 1 [lrange $flops [expr {round($column * $per_column)}] \
      [expr {round(($column + 1) * $per_column) - 1}]]]
    set rows [expr {max(1, int(ceil([llength $members] / double($size))))}]
    set per_row [expr {double([llength $members]) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      set group [lrange $members [expr {round($row * $per_row)}] [expr {round(($row + 1) * $per_row) - 1}]]
      if {[llength $group] > 0} {
        lappend groups {*}[split_wide $group $span]
      }
    }
  }
  return $groups
}

# Where the loads are sparse, a patch reaches far. In run r09 one leaf drove
# flops 574 um apart and their clock pins saw 418 ps of slew at tt, so a
# patch wider or taller than the span is halved at the median of its longer
# side until it fits.
proc split_wide {group span} {
  set xs [lmap load $group {lindex $load 0}]
  set ys [lmap load $group {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] < 2 || max($width, $height) <= $span} {
    return [list $group]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $span] [split_wide [lrange $sorted $half end] $span]]
}

proc centre_of {group} {
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# A leaf buffer at the centre of each patch, driven from net. The loads are
# already disconnected.
proc build_leaves {master net loads prefix size span} {
  set index 0
  foreach group [patches $loads $size $span] {
    set leaf_net [add_stage $master ${prefix}_$index $net {*}[centre_of $group]]
    foreach load $group {
      [lindex $load 2] connect $leaf_net
    }
    incr index
  }
  return $index
}

# GEOMETRY
# B is the middle of the strip, above the channel between u_imem and u_dmem.
set south_top 0
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] + ([$core yMax] - [$core yMin]) / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set imem [[$block findInst u_imem.u_macro] getBBox]
set dmem [[$block findInst u_dmem.u_macro] getBBox]
set branch_x [expr {([$imem xMax] + [$dmem xMin]) / 2}]
set branch_y [expr {($south_top + $north_bottom) / 2}]
utl::info FLW 951 [format "Branch point B at (%.1f, %.1f) um, strip %.1f to %.1f um." \
  [expr {$branch_x / double($dbu)}] [expr {$branch_y / double($dbu)}] \
  [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}]]

# ROOTS
# Each root multiplexer, gate and the few flops on its raw clock sit by the
# clock pin.
lassign [port_location core_clk] pin_x pin_y
set root_x [expr {[$core xMin] + 4 * $dbu}]
set root_cells [concat [cells_of u_clk_rst.u_core_mux_root] [list [$block findInst u_clk_rst.u_core_gate.u_cell]] \
  [cells_of u_clk_rst.u_core_mux_trunk] [cells_of u_clk_rst.u_smp_mux_root] [cells_of u_clk_rst.u_smp_gate] \
  [cells_of u_clk_rst.u_smp_mux_leaf] [cells_of u_clk_rst.u_host_mux_root]]
place_group [cells_of u_clk_rst.u_core_mux_root] $root_x $pin_y
place_group [list [$block findInst u_clk_rst.u_core_gate.u_cell]] [expr {$root_x + 16 * $dbu}] $pin_y
set raw_flops {}
foreach iterm [loads_of [$block findNet u_clk_rst.core_mclk]] {
  if {[[$iterm getInst] getName] ne "u_clk_rst.u_core_gate.u_cell"} {
    lappend raw_flops [$iterm getInst]
  }
}
place_group $raw_flops $root_x [expr {$pin_y + 6 * $dbu}]

# The core_clk pin feeds the root gate and the root multiplexer, and every
# switching port must meet a buffer (signoff electrical, run r37), so a
# clkbuf_16 beside the pin drives both.
set port_net [[$block findBTerm core_clk] getNet]
set port_loads [loads_of $port_net]
set port_buffered [add_stage $buffer clk_trunk_port $port_net [expr {$root_x + 8 * $dbu}] $pin_y]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_buffered
}

lassign [port_location smp_clk] smp_x smp_y
set smp_root [concat [cells_of u_clk_rst.u_smp_mux_root] [cells_of u_clk_rst.u_smp_gate] [cells_of u_clk_rst.u_smp_mux_leaf]]
place_group $smp_root $root_x $smp_y
set raw_flops {}
foreach iterm [loads_of [$block findNet u_clk_rst.smp_mclk]] {
  if {[[$iterm getInst] getName] ne "u_clk_rst.u_smp_gate.u_cell"} {
    lappend raw_flops [$iterm getInst]
  }
}
place_group $raw_flops $root_x [expr {$smp_y - 6 * $dbu}]

lassign [port_location host_clk] host_x host_y
place_group [cells_of u_clk_rst.u_host_mux_root] $host_x [expr {[$core yMin] + 4 * $dbu}]

# RESET SYNCHRONIZERS
# The core synchronizer sits beside B. The others sit at the centre of the
# flops that they release, so each one's clock arrives with its loads.
place_group [concat [cells_of u_clk_rst.u_core_rst_sync] [list [driver_of [$block findNet core_rst_sync_n]]]] \
  [expr {$branch_x + 30 * $dbu}] [expr {$branch_y - 20 * $dbu}]
foreach domain {smp host} {
  set net [$block findNet ${domain}_rst_sync_n]
  set x 0
  set y 0
  set loads [loads_of $net]
  foreach iterm $loads {
    lassign [pin_location $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  place_group [concat [cells_of u_clk_rst.u_${domain}_rst_sync] [list [driver_of $net]]] \
    [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# TRUNK TO B
# Two clkinv_16 stages carry the gated clock from the corner to B, each
# driving about half of the 2.2 mm path, which first climbs the west end and
# then runs east along the middle of the strip.
set gate_net [[pin_of u_clk_rst.u_core_gate.u_cell GCLK] getNet]
set mux_input [pin_of u_clk_rst.u_core_mux_trunk.u_nand_clk0 A]
$mux_input disconnect
set half [expr {(($branch_y - $pin_y) + ($branch_x - $root_x)) / 2}]
set net [add_stage $inverter clk_trunk_0 $gate_net [expr {$root_x + 24 * $dbu}] $pin_y]
if {$half <= $branch_y - $pin_y} {
  set net [add_stage $inverter clk_trunk_1 $net $root_x [expr {$pin_y + $half}]]
} else {
  set net [add_stage $inverter clk_trunk_1 $net [expr {$root_x + $half - ($branch_y - $pin_y)}] $branch_y]
}
$mux_input connect $net
place_group [cells_of u_clk_rst.u_core_mux_trunk] [expr {$branch_x - 8 * $dbu}] $branch_y

# TAPS
# The core sinks and the channel gates are split into columns of equal count
# along the strip, and each column into a north and a south half, with a tap
# on the middle line at the median x of each half. The tree builder, given
# such taps, put three or four levels below each and missed the 4.0 ns limit
# by over a nanosecond at the east end.
set tap_size 6
set gate_tap_size 8
set leaf_size 24
set leaf_span [expr {120 * $dbu}]
set core_net [$block findNet core_gclk]
set sinks {}
set gates {}
foreach iterm [loads_of $core_net] {
  if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [concat [pin_location $iterm] [list $iterm]]
  } else {
    lappend sinks [concat [pin_location $iterm] [list $iterm]]
  }
}

# GATE CLONES
# Each channel gate drives its flops without a leaf, so a gated flop sits
# one gate below its tap, as an ungated flop sits one leaf below its tap.
# A dlclkp_4 meets 150 ps of clock pin slew at tt with about 35 fF, so a gate
# with more than six flops is copied for every six of them, each copy at
# the centre of its flops and sharing the gate's enables.
set gate_size 6
set gate_span [expr {80 * $dbu}]
set clones 0
foreach sink $gates {
  set gate [[lindex $sink 2] getInst]
  set gate_net [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [loads_of $gate_net] {
    lappend flops [concat [pin_location $iterm] [list $iterm]]
  }
  set parts [patches $flops $gate_size $gate_span]
  move_to $gate {*}[centre_of [lindex $parts 0]]
  foreach group [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$clones]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$clone getName]]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach flop $group {
      [lindex $flop 2] disconnect
      [lindex $flop 2] connect $clone_net
    }
    move_to $clone {*}[centre_of $group]
    incr clones
  }
}
set gates {}
foreach iterm [loads_of $core_net] {
  if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [concat [pin_location $iterm] [list $iterm]]
  }
}

# GATE TEST ENABLES
# The copies share their gate's test enable net, so a scan_en leaf of the
# scan stitch, built for 32 loads, reached up to 199 gates, which the repairs
# then drove from chains of buf_16 across 800 um: in run r24 signoff found
# 593 test enable pins over 1.5 ns of slew at ss (up to 1.92 ns). Where a net
# feeds more than enable_size gate test enables, they are cut into patches
# of at most that many, each behind a buf_4 on the net at its centre.
set enable_size 16
set enable_span [expr {150 * $dbu}]
set enable_master [$db findMaster sky130_fd_sc_hd__buf_4]
set enable_nets [dict create]
foreach gate $gates {
  set sce [[[lindex $gate 2] getInst] findITerm SCE]
  if {$sce eq "NULL" || [$sce getNet] eq "NULL"} {
    continue
  }
  dict lappend enable_nets [[$sce getNet] getName] [concat [pin_location $sce] [list $sce]]
}
set enable_leaves 0
dict for {name enables} $enable_nets {
  if {[llength $enables] <= $enable_size} {
    continue
  }
  set net [$block findNet $name]
  foreach enable $enables {
    [lindex $enable 2] disconnect
  }
  foreach group [patches $enables $enable_size $enable_span] {
    set leaf [odb::dbInst_create $block $enable_master scan_en_gates_$enable_leaves]
    set leaf_net [odb::dbNet_create $block scan_en_gates_$enable_leaves]
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach enable $group {
      [lindex $enable 2] connect $leaf_net
    }
    move_to $leaf {*}[centre_of $group]
    incr enable_leaves
  }
}
utl::info FLW 955 "Gate test enables: $enable_leaves leaves of at most $enable_size."

proc tap_groups {sinks size split_y} {
  set sinks [lsort -integer -index 0 $sinks]
  set columns [expr {max(1, round([llength $sinks] / (2.0 * $size)))}]
  set per_column [expr {double([llength $sinks]) / $columns}]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {round($column * $per_column)}]
    set last [expr {round(($column + 1) * $per_column) - 1}]
    set north {}
    set south {}
    foreach sink [lrange $sinks $first $last] {
      if {[lindex $sink 1] >= $split_y} {
        lappend north $sink
      } else {
        lappend south $sink
      }
    }
    foreach group [list $north $south] {
      if {[llength $group] > 0} {
        set xs [lsort -integer [lmap sink $group {lindex $sink 0}]]
        lappend groups [list [lindex $xs [expr {[llength $xs] / 2}]] [lmap sink $group {lindex $sink 2}]]
      }
    }
  }
  return $groups
}

# FLOP LEAVES
# The ungated sinks are cut into leaves first, and the taps are formed from
# the leaves, so that no tap drives more than six of them. In run r17 taps
# formed from 150 sinks drove up to 24 leaves and 470 fF.
set leaf_inputs [odb::dbNet_create $block core_leaf_inputs]
set located {}
foreach sink $sinks {
  [lindex $sink 2] disconnect
  lappend located $sink
}
set tap_leaves [build_leaves $buffer $leaf_inputs $located core_leaf $leaf_size $leaf_span]
set leaves {}
foreach iterm [loads_of $leaf_inputs] {
  lappend leaves [concat [pin_location $iterm] [list $iterm]]
  $iterm disconnect
}
odb::dbNet_destroy $leaf_inputs

set taps [lsort -integer -index 0 [concat [tap_groups $leaves $tap_size $branch_y] [tap_groups $gates $gate_tap_size $branch_y]]]

# SPINE
# From B the spine runs west and east along the middle of the strip in
# segments of ten or fewer consecutive taps, each driven by a clkinv_16 at
# the median of its taps. Express stages beside B each drive the wire to four
# or fewer consecutive segments, where in run r17 a chain of express stages
# put three loaded clkinv_16 between B and the far segments. The multiplexer
# at B drives only one clkinv_16 for each side, which drives that side's
# express stages, because a nand2_8 loaded with six express stages took
# 0.59 ns.
set segment_taps 10
set express_segments 4
set spine_stages 0
set tap_nets {}
foreach side {west east} {
  set direction [expr {$side eq "west" ? -1 : 1}]
  set side_taps {}
  foreach tap $taps {
    if {($side eq "west") == ([lindex $tap 0] < $branch_x)} {
      lappend side_taps $tap
    }
  }
  if {[llength $side_taps] == 0} {
    continue
  }
  set side_taps [lsort -integer -index 0 $side_taps]
  if {$side eq "west"} {
    set side_taps [lreverse $side_taps]
  }
  set side_net [add_stage $inverter clk_spine_$side $core_net [expr {$branch_x + $direction * 6 * $dbu}] $branch_y]
  incr spine_stages
  set count [expr {int(ceil([llength $side_taps] / double($segment_taps)))}]
  set per_segment [expr {double([llength $side_taps]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    if {$index % $express_segments == 0} {
      set express_net [add_stage $inverter clk_spine_${side}_express_[expr {$index / $express_segments}] $side_net \
        [expr {$branch_x + $direction * (12 + 6 * $index / $express_segments) * $dbu}] $branch_y]
      incr spine_stages
    }
    set members [lrange $side_taps [expr {round($index * $per_segment)}] [expr {round(($index + 1) * $per_segment) - 1}]]
    set x [lindex $members [expr {[llength $members] / 2}] 0]
    set segment_net [add_stage $inverter clk_spine_${side}_segment_$index $express_net $x $branch_y]
    incr spine_stages

    # The side stage, the express stages and the segment drivers all
    # invert, so the segments carry the inverse clock and every tap inverts.
    foreach tap $members {
      lassign $tap tap_x loads
      set name core_tap_[llength $tap_nets]
      set tap_net [add_stage $small_inverter $name $segment_net $tap_x $branch_y]
      lappend tap_nets $name
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
  }
}

# SCAN FEED
# The placer buffered scan_clk as data, since the functional constraints
# give it no clock. Those buffers are replaced by a feed from the pin: one
# branch up to the trunk multiplexer at B, one west along the south edge to
# the core and host roots, and one to the sample roots at the west edge, a
# clkbuf_16 ahead of two clkinv_16. The pin drives a clkbuf_16 for each
# branch and nothing else. In run r17 a clkbuf_8 shared by the branches took
# 0.33 ns of the shift budget, and in run r18 a clkinv_16 on the pin made the
# port itself take 0.22 ns.
set feed_loads {}
set old_cells {}
set port_net [[$block findBTerm scan_clk] getNet]
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend feed_loads $iterm
    }
  }
}
foreach iterm $feed_loads {
  $iterm disconnect
}
foreach inst $old_cells {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      $output disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
if {[llength $feed_loads] != 5} {
  utl::error FLW 952 "scan_clk reaches [llength $feed_loads] multiplexer inputs, five expected."
}
$port_net setSigType CLOCK

lassign [port_location scan_clk] scan_x scan_y
set scan_y [expr {[$core yMin] + 4 * $dbu}]
set to_branch [add_stage $buffer scan_feed_branch $port_net [expr {$scan_x + 8 * $dbu}] $scan_y]
set to_west [add_stage $buffer scan_feed_west $port_net [expr {$scan_x - 8 * $dbu}] $scan_y]
set north [add_stage $buffer scan_feed_north $port_net [expr {$scan_x - 16 * $dbu}] $scan_y]
set north [add_stage $inverter scan_feed_north_0 $north [expr {$scan_x - 24 * $dbu}] $scan_y]
set north [add_stage $inverter scan_feed_north_1 $north [expr {($scan_x + $root_x) / 2}] [expr {($scan_y + $smp_y) / 2}]]
foreach iterm $feed_loads {
  switch -glob -- [[$iterm getInst] getName] {
    u_clk_rst.u_core_mux_trunk.* { $iterm connect $to_branch }
    u_clk_rst.u_core_mux_root.* -
    u_clk_rst.u_host_mux_root.* { $iterm connect $to_west }
    default { $iterm connect $north }
  }
}

# SAMPLE TREE
# The tree builder put the flops of smp_capture up to 1.9 ns apart, so the
# sample tree is built like the core leaves: clkbuf_16 leaves of 24 or fewer
# sinks, clkinv_8 drivers for six or fewer leaves within 400 um, clkbuf_16
# area drivers for five or fewer drivers, each at the centre of its drivers,
# and one clkinv_16 beside the root multiplexer. In run r17 a clkbuf_16 at
# the root drove forty drivers and 1.2 pF in 1.4 ns.
# A level of drivers between net and its loads, one for each patch.
proc regroup {master net prefix size span} {
  set block [ord::get_db_block]
  set inputs [odb::dbNet_create $block ${prefix}_inputs]
  set loads {}
  foreach iterm [loads_of $net] {
    lappend loads [concat [pin_location $iterm] [list $iterm]]
    $iterm disconnect
  }
  set count [build_leaves $master $inputs $loads $prefix $size $span]
  foreach iterm [loads_of $inputs] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $inputs
  return $count
}

# SAMPLE SINKS
# The placer leaves a few sample flops far from the rest of the domain (run
# r34: an L5 shift flop and its write register 2.2 mm east of the L5 sample
# buffer), and the area driver that reaches them set the domain's insertion
# delay and skew. Flops more than 100 um outside the box of the middle 90% of
# the domain's sinks move to the nearest point of that box. Their data nets
# run at the sample rate, which leaves them ample slack.
set sample_net [$block findNet smp_gclk]
set sample_xs {}
set sample_ys {}
foreach iterm [loads_of $sample_net] {
  lassign [pin_location $iterm] x y
  lappend sample_xs $x
  lappend sample_ys $y
}
set sample_xs [lsort -real $sample_xs]
set sample_ys [lsort -real $sample_ys]
set low [expr {int(0.05 * [llength $sample_xs])}]
set high [expr {int(0.95 * [llength $sample_xs])}]
set box [list [lindex $sample_xs $low] [lindex $sample_ys $low] [lindex $sample_xs $high] [lindex $sample_ys $high]]
set margin [expr {100 * $dbu}]
set moved 0
foreach iterm [loads_of $sample_net] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $box x_low y_low x_high y_high
  set new_x [expr {min(max($x, $x_low), $x_high)}]
  set new_y [expr {min(max($y, $y_low), $y_high)}]
  if {abs($new_x - $x) + abs($new_y - $y) > $margin} {
    move_to $inst $new_x $new_y
    incr moved
  }
}
utl::info FLW 956 [format "Sample sinks: %d moved into (%.0f, %.0f) to (%.0f, %.0f) um." $moved \
  {*}[lmap value $box {expr {$value / $dbu}}]]

set sample_leaves [regroup $buffer $sample_net smp_leaf $leaf_size $leaf_span]
regroup $small_inverter $sample_net smp_drive 6 [expr {400 * $dbu}]
regroup $buffer $sample_net smp_drive_area 5 [expr {10000 * $dbu}]
set root_inst [driver_of $sample_net]
lassign [$root_inst getLocation] root_x root_y
set loads [loads_of $sample_net]
foreach iterm $loads {
  $iterm disconnect
}
set drive_net [add_stage $inverter smp_drive_root $sample_net [expr {$root_x + 10 * $dbu}] $root_y]
foreach iterm $loads {
  $iterm connect $drive_net
}
$sample_net setSigType CLOCK

# FIXED STAGES
# Every trunk, spine, tap, leaf and feed cell is legalized where it was put
# and then held there, kept from resizing and from the inverter cloning that
# runs ahead of the tree builder. The root cells are held too, since the tree
# builder moves the driver of a net it is given to the centre of its sinks,
# which put the sample root multiplexer 900 um from its pin.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk|clk_spine|core_tap|core_leaf|scan_feed|smp_leaf|smp_drive)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
foreach net [$block getNets] {
  if {[regexp {^(clk_trunk|clk_spine|scan_feed)} [$net getName]] || [$net getName] eq "core_gclk"} {
    $net setDoNotTouch 1
  }
}

# TREE BUILDER
# The core and sample trees are complete down to their leaves, so only the
# root of the host tree is given to the tree builder.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets host_gclk]
utl::info FLW 953 "Core tree: $spine_stages spine stages, [llength $tap_nets] taps, $tap_leaves tap leaves, [llength $gates] channel gates ($clones of them copies)."
utl::info FLW 954 "Sample tree: $sample_leaves leaves."
