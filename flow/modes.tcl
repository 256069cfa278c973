# SCENES
# SDC commands go to the mode of the newest scene, so both modes are read
# before any scene is defined. The port delays of sdc.tcl count from a
# register's measured clock arrival, which needs a session of one mode, so
# each mode's constraints are first written out resolved by
# flow/resolve_sdc.tcl, on the database of this session.
proc library_name {file} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> name]} {
    utl::error FLW 971 "No library name in $file."
  }
  return $name
}
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
set slow_libs [lmap lib $::env(SLOW_LIB_FILES) {library_name $lib}]
set fast_libs [lmap lib $::env(FAST_LIB_FILES) {library_name $lib}]
set ::clock_tree_built 1
set modes [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
set ::env(RESOLVE_DB) $::session_db
dict for {mode sdc} $modes {
  set ::env(RESOLVE_SDC) $sdc
  set ::env(RESOLVE_OUT) $::env(RESULTS_DIR)/resolved_$mode.sdc
  file delete -force $::env(RESOLVE_OUT)
  exec openroad -exit -no_splash -threads 1 [file join [file dirname [info script]] resolve_sdc.tcl] \
    > $::env(RESULTS_DIR)/resolved_$mode.log 2>@1
  read_sdc -mode $mode $::env(RESOLVE_OUT)
}
# A session on a routed database names its extracted wires in scene_spef,
# one file for each corner. A scene takes parasitics by the name that
# read_spef gave them, not by file.
if {[info exists ::scene_spef]} {
  dict for {corner file} $::scene_spef {
    read_spef -name $corner $file
  }
}
dict for {mode sdc} $modes {
  foreach corner {slow fast} {
    set spef {}
    if {[info exists ::scene_spef]} {
      set spef [list -spef $corner]
    }
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] {*}$spef
  }
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_scenes {label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    utl::info FLW 970 [format "%s %s: setup %.3f ns, hold %.3f ns" $label $scene \
      [expr {min($setup, 1e-6) * 1e9}] [expr {min($hold, 1e-6) * 1e9}]]
  }
  report_tns -digits 3
}

# KEPT BUFFERS
# The output port buffers and the SRAM output buffers must survive every
# repair. The setup repair removes buffers that it finds in the way, and four
# scan_out ports lost theirs in the routed repair of run r16. The net into
# each kept buffer is kept too, since the resizer stops on a net whose only
# load it may not touch (RSZ-3006).
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm A] getNet] setDoNotTouch 1
      incr kept
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_out_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm A] getNet] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 972 "$kept output port and SRAM output buffers kept from the repair."
