set flat_stat $::env(UNIT_FLAT_STAT)
set report_dir $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $::env(OBJECTS_DIR) $report_dir

# Every line of a module's section must be understood, and the cell types
# must add up to the cell count, so a changed report format stops the run
# instead of giving a wrong figure.
proc read_stat {path module} {
  if {![file readable $path]} {
    error "unit_size: cannot read $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set number {[0-9.]+(?:[eE][-+]?[0-9]+)?}
  set counts {wires {wire bits} {public wires} {public wire bits} ports {port bits} memories {memory bits} processes}
  set sections 0
  set section ""
  set cells ""
  set area ""
  set type_cells 0
  set types [dict create]
  set submodules 0
  foreach line $lines {
    if {[regexp {^=== (.*) ===$} $line -> section]} {
      set submodules 0
      if {$section eq $module} {
        incr sections
      }
      continue
    }
    if {$section ne $module} {
      continue
    }
    if {[string trim $line] eq "" || [regexp {^\s*[|+]} $line]} {
      continue
    }
    if {[regexp "^\\s*(\[0-9\]+)\\s+$number\\s+cells\$" $line -> count]} {
      set cells $count
      continue
    }
    if {[regexp "^\\s*(\[0-9\]+)\\s+$number\\s+(\\S+)\$" $line -> count type]} {
      dict incr types $type $count
      incr type_cells $count
      continue
    }
    if {[regexp {^\s*([0-9]+)\s+-\s+(\S.*)$} $line -> count what]} {
      if {$what eq "submodules"} {
        set submodules 1
        continue
      }
      if {$what in $counts || $submodules} {
        continue
      }
    }
    if {[regexp "^\\s*Chip area for (?:top )?module '\\\\?(.*)': ($number)\$" $line -> name value]} {
      set area $value
      continue
    }
    if {[regexp {^\s*of which used for sequential elements} $line]} {
      continue
    }
    error "unit_size: $path: line of $module not understood: '$line'"
  }

  if {$sections != 1} {
    error "unit_size: $path: $sections sections for $module, expected 1"
  }
  if {$cells eq "" || $area eq ""} {
    error "unit_size: $path: no cell count or chip area for $module"
  }
  if {$type_cells != $cells} {
    error "unit_size: $path: cell types of $module add up to $type_cells, not $cells"
  }
  set flops 0
  set macros [dict create]
  dict for {type count} $types {
    if {[string match sky130_fd_sc_hd__*df* $type]} {
      incr flops $count
    }
    if {[string match sky130_sram_* $type]} {
      dict set macros $type $count
    }
  }
  return [dict create cells $cells area $area flops $flops macros $macros]
}

# FLAT NETLIST
# The flow's report is read first, so that a missing or damaged one stops
# the run before synthesis.
set flat [read_stat $flat_stat $design]

# DESIGN
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources
hierarchy -check -top $design
opt_clean -purge

set slow_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend slow_libs -liberty $lib
}

# UNITS
# Every instance is a module of its own after read_slang, named after its
# type and path, so each unit must match exactly one module.
set units {clk_rst_ctrl smp_capture host_port pkt_engine rv_core corr_array code_gen discriminator}
set all_modules [tee -q -s result.string select -list-mod *]
set unit_modules [dict create]
foreach unit $units {
  set modules [lsearch -all -inline -glob $all_modules "${unit}\$*"]
  if {[llength $modules] != 1} {
    error "unit_size: unit $unit matches [llength $modules] modules, expected 1"
  }
  dict set unit_modules $unit [lindex $modules 0]
}

# CLOCK GATES
yosys proc
opt_expr
opt_clean
opt_dff
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size 1 $::env(CLOCK_GATE_MODULES)

# KEPT MODULES
setattr -mod -set keep_hierarchy 1 {*}[dict values $unit_modules]
setattr -mod -set keep_hierarchy 1 {cordic_stage$*} {divide_stage$*} {rv_mul$*}

# COARSE
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# FINE
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# ADDERS AND LATCHES
extract_fa
techmap -map $::env(ADDER_MAP_FILE)
techmap
opt -fast -purge
techmap -map $::env(LATCH_MAP_FILE)

# FLOPS
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$slow_libs {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps each unit against its own worst path, where the flow maps the
# flat design against the worst path of the whole block.
set abc_slow_args [list -script $abc_script {*}$slow_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_slow_args

# The arithmetic blocks are counted while they are still modules of their own.
set block_stat $report_dir/block_stat.txt
tee -q -o $block_stat stat {*}$slow_libs {cordic_stage$*} {divide_stage$*} {rv_mul$*}
set block_modules {}
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {^(cordic_stage|divide_stage|rv_mul)\$} $module]} {
    lappend block_modules $module
  }
}
foreach type {cordic_stage divide_stage rv_mul} {
  if {[lsearch -glob $block_modules "${type}\$*"] < 0} {
    error "unit_size: no $type module is left after ABC"
  }
}

setattr -mod -unset keep_hierarchy {cordic_stage$*} {divide_stage$*} {rv_mul$*}
flatten
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# MACROS
set macro_count [llength [tee -q -s result.string select -list t:sky130_sram_*]]
if {$macro_count != 8} {
  error "unit_size: synthesis kept $macro_count of the 8 SRAM macros"
}
check -assert -mapped

# STATISTICS
set unit_stat $report_dir/unit_stat.txt
tee -q -o $unit_stat stat {*}$slow_libs

set modules [concat [dict values $unit_modules] [list $design]]
foreach module [tee -q -s result.string select -list-mod *] {
  if {$module ni $modules} {
    error "unit_size: module $module belongs to no unit"
  }
}

# Macro areas come from the Liberty views, since the report rounds them.
proc macro_area {macros} {
  set area 0.0
  dict for {type count} $macros {
    set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
  }
  return $area
}

set rows {}
set total_cells 0
set total_area 0.0
set total_flops 0
foreach unit [concat $units [list $design]] {
  if {$unit eq $design} {
    set module $design
  } else {
    set module [dict get $unit_modules $unit]
  }
  set stat [read_stat $unit_stat $module]
  set macros [dict get $stat macros]
  set cells [expr {[dict get $stat cells] - [tcl::mathop::+ 0 {*}[dict values $macros]]}]
  set area [expr {[dict get $stat area] - [macro_area $macros]}]
  lappend rows [list $unit $cells [dict get $stat flops] $area]
  incr total_cells $cells
  incr total_flops [dict get $stat flops]
  set total_area [expr {$total_area + $area}]
  if {[dict size $macros] > 0} {
    set unit_macros $macros
  }
}

set flat_macros [dict get $flat macros]
if {$flat_macros ne $unit_macros} {
  error "unit_size: flat netlist has macros {$flat_macros}, units {$unit_macros}"
}
set flat_cells [expr {[dict get $flat cells] - [tcl::mathop::+ 0 {*}[dict values $flat_macros]]}]
set flat_flops [dict get $flat flops]
set flat_area [expr {[dict get $flat area] - [macro_area $flat_macros]}]

# UNIT TABLE
set table {}
lappend table [format "%-16s %8s %7s %12s %7s %7s" unit cells flops "area (um2)" cells% area%]
foreach row $rows {
  lassign $row unit cells flops area
  lappend table [format "%-16s %8d %7d %12.1f %6.1f%% %6.1f%%" $unit $cells $flops $area \
    [expr {100.0 * $cells / $total_cells}] [expr {100.0 * $area / $total_area}]]
}
lappend table [format "%-16s %8d %7d %12.1f" "sum of units" $total_cells $total_flops $total_area]
lappend table [format "%-16s %8d %7d %12.1f" "flat netlist" $flat_cells $flat_flops $flat_area]
lappend table [format "%-16s %+8d %+7d %+12.1f %+6.1f%% %+6.1f%%" difference \
  [expr {$total_cells - $flat_cells}] [expr {$total_flops - $flat_flops}] \
  [expr {$total_area - $flat_area}] \
  [expr {100.0 * ($total_cells - $flat_cells) / $flat_cells}] \
  [expr {100.0 * ($total_area - $flat_area) / $flat_area}]]
lappend table [format "%-16s %8d %7s %12.1f" "SRAM macros" $macro_count "" [macro_area $unit_macros]]
lappend table ""

# ARITHMETIC BLOCKS
# A block belongs to the innermost unit whose path starts its own.
set blocks [dict create]
foreach module $block_modules {
  lassign [split $module \$] type path
  set owner ""
  set owner_length 0
  dict for {unit unit_module} $unit_modules {
    set unit_path [lindex [split $unit_module \$] 1]
    if {[string first "$unit_path." $path] == 0 && [string length $unit_path] > $owner_length} {
      set owner $unit
      set owner_length [string length $unit_path]
    }
  }
  set stat [read_stat $block_stat $module]
  set key [list $owner $type]
  if {![dict exists $blocks $key]} {
    dict set blocks $key {0 0 0 0.0}
  }
  lassign [dict get $blocks $key] count cells flops area
  dict set blocks $key [list [expr {$count + 1}] [expr {$cells + [dict get $stat cells]}] \
    [expr {$flops + [dict get $stat flops]}] [expr {$area + [dict get $stat area]}]]
}

lappend table [format "%-16s %-14s %9s %8s %7s %12s" unit block instances cells flops "area (um2)"]
dict for {key figures} $blocks {
  lassign $key owner type
  lassign $figures count cells flops area
  lappend table [format "%-16s %-14s %9d %8d %7d %12.1f" $owner $type $count $cells $flops $area]
}
lappend table ""
lappend table "Standard cells without the macros, areas from [file tail [lindex $::env(SLOW_LIB_FILES) 0]]."
lappend table "The blocks are counted before they are flattened into their units."
lappend table "Flat netlist: $flat_stat"

set file [open $report_dir/unit_size.txt w]
puts $file [join $table "\n"]
close $file
puts [join $table "\n"]

# FLOPS BY SOURCE
# Flops keep the source line of their register. Some lose it, the memories
# mapped to flops among them, and those are counted by their name instead.
set lines {}
foreach unit $units {
  set module [dict get $unit_modules $unit]
  set sources [dict create]
  foreach entry [tee -q -s result.string select -list "$module/t:sky130_fd_sc_hd__*df*"] {
    set cell [string range $entry [string length "$module/"] end]
    if {[rtlil::has_attr $module $cell src]} {
      set source [rtlil::get_attr -string $module $cell src]
      set key [file tail [lindex [split [lindex [split $source |] 0] :] 0]]
    } else {
      regsub {[.\[$].*} $cell {} name
      set key "$name (no source)"
    }
    dict incr sources $key
  }
  foreach {key count} [lsort -integer -decreasing -index 1 -stride 2 $sources] {
    lappend lines [format "%-16s %-32s %6d" $unit $key $count]
  }
}
set file [open $report_dir/unit_flops.txt w]
puts $file [join $lines "\n"]
close $file
