# pins and places of every signal net
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# master of every cell
proc eco_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that the repair left as they were are locked through its
# legalisation, so that only new and resized cells move; returns the locked
# cells.
proc eco_lock_cells {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock_cells {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The wires of every net whose pins changed are removed for the router;
# returns their number.
proc eco_clear_changed_wires {block before} {
  set after [eco_net_pins $block]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}
