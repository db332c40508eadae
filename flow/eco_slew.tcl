proc slew_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} {
    error "eco: no place for pin [get_full_name $pin]"
  }
  return [list $x $y]
}

# Buffers NET, which is driven from X0 Y0 (dbu), for the loads farther than
# min(reach / 2, SEGMENT) um: the far loads are split by the side of the
# driver on which they lie, along the axis where they spread most, and each
# side gets a buffer that far from the driver on the way to its loads' centre.
# It goes on from each new buffer while its loads reach farther than SEGMENT
# um, at most DEPTH buffers deep. Returns the number of buffers inserted.
proc slew_split {net x0 y0 min_reach segment buffer depth} {
  set loads {}
  set reach 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [slew_pin_xy $pin] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
    lappend loads [list $pin $x $y $distance]
    set reach [expr {max($reach, $distance)}]
  }
  if {$reach <= $min_reach || $depth <= 0} {
    return 0
  }
  set step [expr {min($reach / 2.0, $segment)}]
  set far {}
  set xs {}
  set ys {}
  foreach load $loads {
    if {[lindex $load 3] > $step} {
      lappend far $load
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set origin [expr {$axis == 1 ? $x0 : $y0}]
  set sides [dict create]
  foreach load $far {
    dict lappend sides [expr {[lindex $load $axis] < $origin}] $load
  }
  set count 0
  dict for {side group} $sides {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $group {
      lappend pins [lindex $load 0]
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set towards [expr {(abs($cx - $x0) + abs($cy - $y0)) / 1000.0}]
    set t [expr {$towards > 0 ? min(1.0, $step / $towards) : 0.0}]
    set bx [expr {round($x0 + $t * ($cx - $x0))}]
    set by [expr {round($y0 + $t * ($cy - $y0))}]
    insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
      -location [list [expr {$bx / 1000.0}] [expr {$by / 1000.0}]] -buffer_name eco_slew -net_name eco_slew_net
    incr count
    set next [get_nets -of_objects [lindex $pins 0]]
    incr count [slew_split $next $bx $by $segment $segment $buffer [expr {$depth - 1}]]
  }
  return $count
}

# ONLY, unless it is *, is a dict whose keys name the nets that the step may
# change (the others' pins are read and left), TAG names its report, and
# REPORT, where given, is a report of violators written elsewhere.
# CHECKS are the report's checks, -max_slew unless -max_capacitance is added,
# whose violators name their nets in the same way.
proc repair_slew_on_wires {limit margin min_reach segment buffer {tag targets} {only *} {report {}} {checks -max_slew}} {
  global reports
  set buffer [lindex [get_lib_cells $buffer] 0]
  if {$report eq ""} {
    set report $reports/eco_slew_$tag.rpt
    set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
    report_check_types {*}$checks -violators > $report
    # the design's limit is then set back to the kit's: the lower of it and
    # the Liberty's limit holds on a cell's pin, and the slices' pins, whose
    # views carry no limit, take it alone
    set_max_transition $limit [current_design]
  }
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if {$line in {"" "max slew" "max capacitance"} || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "eco: unparsed line in $report: $line"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    } elseif {[get_property [get_cells -of_objects $object] ref_name] eq "rps_slice"} {
      continue
    }
    lappend nets [get_full_name [get_nets -of_objects $object]]
  }
  set nets [lsort -unique $nets]
  if {$only ne "*"} {
    set kept {}
    foreach name $nets {
      if {[dict exists $only $name]} {
        lappend kept $name
      }
    }
    puts "eco: slew ($tag): [llength $nets] nets over the limit, [llength $kept] of them changed in this round"
    set nets $kept
  }
  set resized 0
  set inserted 0
  set skipped 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: slew net $name has no cell driver, left as it is"
      incr skipped
      continue
    }
    # a small buffer or inverter is exchanged for a stronger one of its
    # threshold flavour; hold cells keep their delay and gates their function
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[regexp {^(BUFx2|BUFx3|INVx1|INVx2)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
      set stronger [dict get {BUFx2 BUFx4f BUFx3 BUFx4f INVx1 INVx3 INVx2 INVx3} $kind]_ASAP7_75t_$flavour
      replace_cell $inst [lindex [get_lib_cells $stronger] 0]
      incr resized
    }
    lassign [slew_pin_xy $driver] x0 y0
    incr inserted [slew_split $net $x0 $y0 $min_reach $segment $buffer 4]
  }
  puts "eco: slew ($tag): [llength $nets] nets, $resized drivers resized, $inserted buffers inserted, $skipped without a cell driver"
  return $skipped
}
