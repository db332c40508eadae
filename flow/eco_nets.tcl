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

# Every signal wire is removed and the router starts again from the guides,
# which the incremental global route has renewed for the changed nets. A
# first pass that keeps the old wires can stop on pins of untouched nets that
# the new cells left without an access point (DRT-1231); this keeps no old
# wire, at the price of a full detailed route. Returns the number of nets
# cleared.
proc eco_clear_all_wires {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# The ECO's detailed route. In ECO_REROUTE=changed the router keeps the old
# wires, and it can stop on pins that it finds without an access point
# (DRT-1231). A retry in the same session then reads a broken state (786,655
# violations in one such try), and so did one in a fresh session from the
# state before routing (r08), so the pins are written to
# $build/eco_noaccess.txt and the stage fails. The stage is then run again
# from the routed database, and clears the wires of those pins' nets as well.
# Returns the router's violation count.
proc eco_detailed_route {build reports end_iter} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log \
      -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return [drt::detailed_route_num_drvs]
  }
  set names {}
  foreach {match name} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    error "eco: detailed route stopped: $message"
  }
  set channel [open $build/eco_noaccess.txt a]
  puts $channel [join $names \n]
  close $channel
  error "eco: detailed route stopped on [llength $names] pins without access point (DRT-1231), listed in $build/eco_noaccess.txt; run the stage again"
}

# Wires of the nets on the pins that an earlier attempt's router found
# without an access point (DRT-1231), so that the router plans their access
# anew. Returns the number of nets cleared.
proc eco_clear_pin_nets {block names} {
  set cleared 0
  foreach name $names {
    # the router prints the database's name of the cell, then the pin after
    # the last slash
    set split [string last / $name]
    set cell [string range $name 0 [expr {$split - 1}]]
    set pin [string range $name [expr {$split + 1}] end]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $cell for pin $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on $cell"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
