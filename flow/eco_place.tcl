# Shared by the sessions of the routed repair that move cells.

# Master and place of every cell, so that new, resized and moved cells can
# be told apart afterwards.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc changed_cells {block state} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] \
        || [dict get $state $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
    }
  }
  return $changed
}

# Pins of every signal net, with the master and place of each cell, so that
# the nets that a step changes can be found afterwards.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Wires of the nets whose pins changed are taken out, for the router.
proc release_changed_nets {block before} {
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# LEGALIZATION
# Cells that kept their master are locked, so that legalization moves only
# the new and resized ones. Tie cells stay free: legalization keeps a locked
# cell's padding clear of nothing, and in run r25 it put new cells against
# three tie cells, whose one-site padding (flow/pre_place_padding.tcl) the
# placement check then failed (DPL-0033). A tie cell that moves is listed
# with the changed cells.
# Unchanged cells on the ruled clock nets (locked, or held by the tree
# stage) keep three sites clear on either side in their rows meanwhile, so
# that no new neighbour takes the access of a ruled net's pin and its wire
# stays as routed.
proc legalize_changed {block state} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [lindex [dict get $state $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED" \
        && ![string match *__conb_* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set keep [expr {3 * [[lindex [$block getRows] 0] getSpacing]}]
  set ruled_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] ne "PLACED"} {
          dict set ruled_cells [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
  set keep_out {}
  dict for {name inst} $ruled_cells {
    set box [$inst getBBox]
    lappend keep_out [odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [$box yMin] \
      [expr {[$box xMax] + $keep}] [$box yMax]]
  }
  utl::info FLW 985 "[llength $keep_out] cells on ruled clock nets kept clear during legalization."

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $keep_out {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
}
