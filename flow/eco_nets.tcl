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

# The ECO's detailed route, on the whole block for ECO_REROUTE=all and in the
# scratch session of eco_route.tcl. A router that keeps old wires can stop on
# pins that it finds without an access point (DRT-1231). A retry in the same
# session then reads a broken state (786,655 violations in one such try), and
# so did one in a fresh session from the state before routing (r08), so the
# pins are written to $build/eco_noaccess.txt and the stage fails. The stage
# is then run again from the routed database, and clears the wires of those
# pins' nets as well. Returns the router's violation count.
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

# incremental route
set eco_flow_dir [file dirname [file normalize [info script]]]

# routing layers, vias and rule widths, as eco_def.py reads them
proc eco_write_tech {block path} {
  set tech [[$block getDb] getTech]
  set layers {}
  set channel [open $path w]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers $layer
    puts $channel "layer [$layer getName] [$layer getWidth] [$layer getWrongWayWidth] [$layer getDirection]"
  }
  foreach via [concat [$tech getVias] [$block getVias]] {
    puts $channel "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
    foreach layer $layers {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        puts $channel "rule [$rule getName] [$layer getName] [$layer_rule getWidth]"
      }
    }
  }
  close $channel
}

# Net names hold backslashes, so each line is split at its last space and
# never read as a Tcl list.
proc eco_read_counts {path} {
  set counts [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set split [string last " " $line]
    dict set counts [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
  }
  close $channel
  return $counts
}

# special boxes of every held net against the count that eco_def.py wrote
proc eco_check_held_boxes {block boxes when} {
  set misses {}
  dict for {name count} $boxes {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getWire] ne "NULL"} {
      lappend misses "$name is not a special net without regular wiring"
      continue
    }
    set found 0
    foreach swire [$net getSWires] {
      incr found [llength [$swire getWires]]
    }
    if {$found != $count} {
      lappend misses "$name has $found special boxes, not $count"
    }
  }
  if {[llength $misses]} {
    error "eco route: [llength $misses] held nets differ $when: [join [lrange $misses 0 9] {; }]"
  }
  puts "eco route: [dict size $boxes] held nets with their special boxes $when"
}

# Wiring steps from eco_def.py, encoded as the DEF reader encodes a net's
# wiring. Returns the number of nets.
proc eco_splice_wires {block path} {
  set tech [[$block getDb] getTech]
  set encoder [odb::new_dbWireEncoder]
  set net NULL
  set spliced 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set step [lindex [split $line] 0]
    if {$step eq "net"} {
      if {$net ne "NULL"} {
        $encoder end
      }
      set name [string range $line 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco route: no net $name to splice"
      }
      if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        error "eco route: net $name to splice is special or has wiring"
      }
      $encoder begin [odb::dbWire_create $net]
      set net_rule [$net getNonDefaultRule]
      incr spliced
      continue
    }
    set fields [split $line]
    switch -- $step {
      wire {
        set wire_type [lindex $fields 1]
      }
      path {
        lassign [lrange $fields 1 end] layer_name taper rule_name
        set layer [$tech findLayer $layer_name]
        set rule $net_rule
        if {$taper eq "TAPER"} {
          set rule NULL
        } elseif {$taper eq "TAPERRULE"} {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule $rule_name]
          }
          if {$rule eq "NULL"} {
            error "eco route: no rule $rule_name on net [$net getName]"
          }
        }
        if {$rule eq "NULL"} {
          $encoder newPath $layer $wire_type
        } else {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL"} {
            error "eco route: rule [$rule getName] has no width on $layer_name"
          }
          $encoder newPath $layer $wire_type $layer_rule
        }
      }
      point {
        $encoder addPoint {*}[lrange $fields 1 end]
      }
      via {
        set via [$tech findVia [lindex $fields 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $fields 1]]
          if {$via eq "NULL"} {
            error "eco route: no via [lindex $fields 1]"
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $fields 1 end]
      }
      default {
        error "eco route: splice step not understood: $line"
      }
    }
  }
  close $channel
  if {$net ne "NULL"} {
    $encoder end
  }
  return $spliced
}

# Reroutes the nets without wiring in a scratch session (flow/eco_route.tcl)
# that sees every other signal net as fixed special wiring, splices their new
# wiring into this database and compares both against their sources. The
# stage fails on router violations, an unrouted net or any difference.
# Returns the router's violation count.
proc eco_route_changed {build reports end_iter lefs signal_layers clock_layers adjustments {keepout {}}} {
  global eco_flow_dir
  set block [ord::get_db_block]
  set work $build/eco_route
  file mkdir $work
  file delete $work/routed.def $work/result.txt
  set start [clock milliseconds]

  eco_write_tech $block $work/tech.txt
  write_def $work/patched.def
  exec python3 $eco_flow_dir/eco_def.py hold --tech $work/tech.txt --def $work/patched.def \
    --out $work/scratch.def --boxes $work/boxes.txt --route $work/route.txt >@ stdout 2>@ stderr

  # scratch route
  # Held nets are special there, so their pins need no access point. A
  # rerouted net's pin without one (DRT-1231) gets none from clearing more
  # wires, so its list is moved aside and the stage stops without a retry.
  set failed [catch {
    exec env ECO_ROUTE_BUILD=$build ECO_ROUTE_REPORTS=$reports ECO_ROUTE_LEFS=$lefs \
      ECO_ROUTE_SIGNAL=$signal_layers ECO_ROUTE_CLOCK=$clock_layers ECO_ROUTE_ADJUST=$adjustments \
      ECO_ROUTE_END_ITER=$end_iter ECO_ROUTE_KEEPOUT=$keepout \
      openroad -threads [ord::thread_count] -no_init -no_splash -exit $eco_flow_dir/eco_route.tcl \
      >@ stdout 2>@ stderr
  } message]
  if {$failed} {
    if {[file exists $build/eco_noaccess.txt]} {
      file rename -force $build/eco_noaccess.txt $work/noaccess.txt
      error "eco route: pins of rerouted nets without access point (DRT-1231), listed in $work/noaccess.txt"
    }
    error "eco route: scratch session failed: $message"
  }
  set result [eco_read_counts $work/result.txt]

  # splice and check
  exec python3 $eco_flow_dir/eco_def.py splice --tech $work/tech.txt --routed $work/routed.def \
    --route $work/route.txt --out $work/splice.txt >@ stdout 2>@ stderr
  set spliced [eco_splice_wires $block $work/splice.txt]
  write_def $work/spliced.def
  set failed [catch {
    exec python3 $eco_flow_dir/eco_def.py compare --tech $work/tech.txt --base $work/base.def \
      --routed $work/routed.def --final $work/spliced.def --route $work/route.txt 2>@ stderr
  } comparison]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  set violations [dict get $result violations]
  set summary [open $reports/eco_summary.rpt a]
  puts $summary [format "incremental route: %d nets routed in a scratch session against %d held nets, %d spliced" \
    [dict get $result routed] [dict get $result held] $spliced]
  puts $summary [format "router violations %d, unrouted nets %d, global route %.1f s, detailed route %.1f s, stage step %.1f s" \
    $violations [dict get $result unrouted] [dict get $result global_seconds] \
    [dict get $result detailed_seconds] $seconds]
  puts $summary "splice check: $comparison"
  close $summary
  puts "eco route: $comparison"

  if {$failed} {
    error "eco route: spliced wiring differs from its sources, see $reports/eco_summary.rpt"
  }
  if {$violations > 0 || [dict get $result unrouted] > 0} {
    error "eco route: $violations router violations and [dict get $result unrouted] unrouted nets in the scratch route, see $reports/eco_drc.rpt"
  }
  return $violations
}

# Clears the wires of the nets listed in a file of an earlier attempt, one
# name a line, so that the router routes them again; returns how many wires
# it cleared. A name that matches no net stops the stage.
proc eco_clear_listed_nets {block path} {
  set channel [open $path]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco route: no net $name from $path"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Appends to the file at path the nets of every marker in the scratch route's
# report, and the signal nets of every cell within reach (um) of a marker's
# box. The scratch router may not move held metal and is deterministic, so a
# short between a rerouted net and a held one stays to its last pass, and can
# stay again when only the marker's two nets are routed anew; the cells'
# other nets give the next attempt room around it. The report holds three
# lines a marker (violation type, srcs, bbox); a line out of that order, or
# a report without a marker, stops the stage. Returns the number of markers.
proc eco_list_marker_nets {block report path reach} {
  set channel [open $report]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  set box_line "^\\s+bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer \\S+\\s*$"
  set names {}
  set boxes {}
  set expect type
  set count 0
  foreach line $lines {
    incr count
    switch $expect {
      type {
        if {![regexp {^violation type: \S} $line]} {
          error "eco route: $report:$count: expected 'violation type:', read '$line'"
        }
        set expect srcs
      }
      srcs {
        if {![regexp {^\s+srcs:} $line]} {
          error "eco route: $report:$count: expected 'srcs:', read '$line'"
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          lappend names $name
        }
        set expect bbox
      }
      bbox {
        if {![regexp $box_line $line match x1 y1 x2 y2]} {
          error "eco route: $report:$count: expected 'bbox = (x, y) - (x, y) on Layer L', read '$line'"
        }
        lappend boxes [list $x1 $y1 $x2 $y2]
        set expect type
      }
    }
  }
  if {$expect ne "type"} {
    error "eco route: $report ends inside a marker"
  }
  if {[llength $boxes] == 0} {
    error "eco route: no marker in $report"
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {round($x1 * $dbu) - $margin}]
    set y1 [expr {round($y1 * $dbu) - $margin}]
    set x2 [expr {round($x2 * $dbu) + $margin}]
    set y2 [expr {round($y2 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $x1 || [$cell xMin] > $x2 || [$cell yMax] < $y1 || [$cell yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend names [$net getName]
        }
      }
    }
  }
  set channel [open $path a]
  foreach name [lsort -unique $names] {
    puts $channel $name
  }
  close $channel
  return [llength $boxes]
}
