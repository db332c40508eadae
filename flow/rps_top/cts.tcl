source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_db $build/place.odb
read_corners $corners
read_sdc $::env(TOP_SDC)
set_wire_models
set_dont_use $::env(TOP_DONT_USE)
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]

# macro clock pins
# The tree builder puts the slices, the credit banks and every clock gate on
# one macro tree and then delays the register tree to meet it, by 2 ns here.
# The slices' and banks' clock pins are taken off before the tree is built:
# the banks join the register tree's leaves, and each slice gets a buffer of
# its own from the point of the tree that balances its internal latency.
set slice_clocks {}
set bank_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {rps_slice fakeram7_256x32} } {
    continue
  }
  set iterm [$inst findITerm [expr { $master == "rps_slice" ? "pkt_clk" : "clk" }]]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "[$inst getName] has no clock"
  }
  if { $master == "rps_slice" } {
    lappend slice_clocks [list $iterm [$net getName]]
  } else {
    lappend bank_clocks [list $iterm [$net getName]]
  }
  $iterm disconnect
}
if { [llength $slice_clocks] != 4 || [llength $bank_clocks] != 4 } {
  error "expected four slice and four credit bank clock pins,\
    found [llength $slice_clocks] and [llength $bank_clocks]"
}

# clock tree
# Dummy loads are left out: with two corners loaded the builder picks a
# fast-corner inverter that has no master in the database (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

proc is_tree_buffer {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

# nets of the tree below a root net, through buffers only, each with a flag
# for whether it drives flop clock pins
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $found $net] } {
      continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [[$iterm getMTerm] getSigType] == "CLOCK" && [$master getType] == "CORE" \
          && ![string match ICG* [$master getName]] } {
        set drives_flops 1
      } elseif { [is_tree_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set found $net $drives_flops
  }
  return $found
}

# the driving instance pin, or nothing for a net driven by a port
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Clock arrivals in ps: the late one is the slow corner's, the early one the
# fast corner's, since OpenSTA gives each pin's extremes over the corners.
proc clock_arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if { $value == "" } {
    error "no clock arrival at $pin"
  }
  return $value
}

# mean over the registers' clock pins (macros left out)
proc register_mean {side} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in {rps_slice fakeram7_256x32} } {
      continue
    }
    set value [get_property $pin arrival_${side}_rise]
    if { $value != "" } {
      set total [expr { $total + $value }]
      incr count
    }
  }
  expr { $total / $count }
}

# credit banks: the leaf net whose buffer lies nearest the clock pin
foreach entry $bank_clocks {
  lassign $entry iterm root_name
  lassign [pin_centre $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net drives_flops} [tree_nets [$block findNet $root_name]] {
    if { !$drives_flops } {
      continue
    }
    lassign [driver_location $net] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no register leaf below $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "bank clock %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# constraints as after the tree
read_constraints
estimate_parasitics -placement

# internal latency of the slice view, the mean of rise and fall as the tree
# builder would take it
proc view_insertion {file} {
  set text [read [set channel [open $file]]]
  close $channel
  if { ![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);} \
      $text -> rise fall] } {
    error "no max_clock_tree_path on the clock pin in $file"
  }
  expr { ($rise + $fall) / 2 }
}

# slices
# Each slice pin should see the registers' mean late arrival less the view's
# internal latency, at the slow corner. A BUFx12 at the pin drives it. The
# buffer is first driven from the tree net whose arrival lies one buffer delay
# ahead of the target, then moved once by the error measured at the pin.
# Among nets within 15 ps of the best, the nearest is taken.
proc source_net {root target pin_x pin_y} {
  global block
  set candidates {}
  foreach net [dict keys [tree_nets [$block findNet $root]]] {
    set driver [driver_pin $net]
    if { $driver == "" } {
      continue
    }
    lassign [driver_location $net] x y
    lappend candidates [list [expr { abs([clock_arrival $driver max] - $target) }] \
      [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $net]
  }
  if { [llength $candidates] == 0 } {
    error "no tree net below $root"
  }
  set best_error [lindex [lsort -real -index 0 $candidates] 0 0]
  set near {}
  foreach candidate $candidates {
    if { [lindex $candidate 0] <= $best_error + 15.0 } {
      lappend near $candidate
    }
  }
  lindex [lsort -integer -index 1 $near] 0 2
}

set pin_target [expr { [register_mean max] - [view_insertion ${slice_views}_slow.lib] }]
set sources {}
foreach entry $slice_clocks {
  lassign $entry iterm root_name
  lappend sources [source_net $root_name [expr { $pin_target - 25.0 }] {*}[pin_centre $iterm]]
}
set buffers {}
foreach entry $slice_clocks source $sources {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_$name]
  set slice_net [odb::dbNet_create $block clknet_$name]
  $slice_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $slice_net
  $iterm connect $slice_net
  $buffer setLocation {*}[pin_centre $iterm]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}
detailed_placement
estimate_parasitics -placement

set moves {}
foreach entry $slice_clocks source $sources buffer $buffers {
  lassign $entry iterm root_name
  set name [[$iterm getInst] getName]
  set excess [expr { [clock_arrival $name/pkt_clk max] - $pin_target }]
  set source_arrival [clock_arrival [driver_pin $source] max]
  lappend moves [source_net $root_name [expr { $source_arrival - $excess }] {*}[$buffer getLocation]]
}
foreach entry $slice_clocks buffer $buffers source $moves {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $source
  puts "slice clock [[[lindex $entry 0] getInst] getName] from [$source getName] ([driver_pin $source])"
}
estimate_parasitics -placement

# slice balance, late at the slow corner and early at the fast one
set balance [open $reports/cts_slice_balance.rpt w]
foreach corner $corners side {max min} {
  set mean [register_mean $side]
  set internal [view_insertion ${slice_views}_$corner.lib]
  puts $balance [format "%s (%s): register mean %.1f ps, slice view internal latency %.1f ps" \
    $corner $side $mean $internal]
  foreach entry $slice_clocks {
    set name [[[lindex $entry 0] getInst] getName]
    set arrival [clock_arrival $name/pkt_clk $side]
    puts $balance [format "  %s pin %.1f ps, with internal latency %.1f ps, %+.1f ps from the register mean" \
      $name $arrival [expr { $arrival + $internal }] [expr { $arrival + $internal - $mean }]]
  }
}
close $balance
puts [exec cat $reports/cts_slice_balance.rpt]

# port registers
# Sign-off holds every register on a port path within 5% of the period of its
# clock's mean arrival, at every corner, and the tree alone spread them over
# 161 ps at the slow corner (r09), the get port's registers early.
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# registers that drive the nets through logic alone
proc register_fanin {nets} {
  set found {}
  set seen {}
  set queue $nets
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || [$inst isBlock] } {
        continue
      }
      if { [is_register $inst] } {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

# registers that the nets reach through logic alone
proc register_fanout {nets} {
  set found {}
  set seen {}
  set queue $nets
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [$inst isBlock] } {
        continue
      }
      if { [is_register $inst] } {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set test_ports {pkt_clk fab_clk pkt_rst_n fab_rst_n test_mode scan_en}
set port_registers {}
set input_nets {}
set output_nets {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { $name in $test_ports || [sta::port_direction $port] ni {input output} } {
    continue
  }
  lappend [expr { [sta::port_direction $port] == "input" ? "input_nets" : "output_nets" }] \
    [[$block findBTerm $name] getNet]
}
foreach inst [concat [register_fanout $input_nets] [register_fanin $output_nets]] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    dict set port_registers [$inst getName] 1
  }
}
puts "port registers: [dict size $port_registers]"


set tile 12.0
set cluster_size 16
set groups {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK" } {
      set clock_iterm $iterm
    }
  }
  if { $clock_iterm == "" || [$clock_iterm getNet] == "NULL" } {
    error "port register $name has no clock pin on a net"
  }
  set clock [get_name [lindex [get_property [get_pins $name/[[$clock_iterm getMTerm] getName]] clocks] 0]]
  lassign [pin_centre $clock_iterm] x y
  set key [list $clock [expr { int([ord::dbu_to_microns $x] / $tile) }] [expr { int([ord::dbu_to_microns $y] / $tile) }]]
  dict lappend groups $key [list $x $clock_iterm]
}

proc clock_mean {clock side} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in {rps_slice fakeram7_256x32} } {
      continue
    }
    set value [get_property $pin arrival_${side}_rise]
    if { $value != "" } {
      set total [expr { $total + $value }]
      incr count
    }
  }
  expr { $total / $count }
}

proc iterm_pin {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc group_offset {mean iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [clock_arrival [iterm_pin $iterm] max] }]
  }
  expr { $total / [llength $iterms] - $mean }
}

# Late port registers sit behind clock gates, whose subtrees the tree builder
# balances coarsely: the skid buffers' entries came out 95 ps after the mean.
# Each gate whose port registers are late on average is moved up the tree, to
# the nearest ungated net whose arrival takes that lateness off, and then
# moved once more by the error left.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while { 1 } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![is_tree_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc ungated_nets {clock} {
  global block
  set found {}
  dict for {net drives_flops} [tree_nets [[$block findBTerm $clock] getNet]] {
    set driver [driver_pin $net]
    if { $driver == "" || [string match clknet_u_slice* [$net getName]] } {
      continue
    }
    lappend found [list $net [clock_arrival $driver max] {*}[driver_location $net]]
  }
  return $found
}

proc nearest_net {candidates wanted x y} {
  foreach window {10.0 20.0 40.0} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      if { abs($arrival - $wanted) > $window } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best != "" } {
      return $best
    }
  }
  return ""
}

set gated {}
dict for {key members} $groups {
  foreach member $members {
    set iterm [lindex $member 1]
    set gate [gate_of $iterm]
    if { $gate != "" } {
      dict lappend gated [$gate getName] [list [lindex $key 0] $iterm]
    }
  }
}
foreach pass {first second} {
  foreach clock {pkt_clk fab_clk} {
    set port_mean($clock) [clock_mean $clock max]
    set ungated($clock) [ungated_nets $clock]
  }
  set moved 0
  dict for {gate_name entries} $gated {
    set clock [lindex $entries 0 0]
    set offset [group_offset $port_mean($clock) [lmap entry $entries { lindex $entry 1 }]]
    if { $offset < 30.0 } {
      continue
    }
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set wanted [expr { [clock_arrival $gate_name/CLK max] - $offset }]
    set source [nearest_net $ungated($clock) $wanted {*}[$gate getLocation]]
    if { $source == "" || $source == [$input getNet] } {
      continue
    }
    $input disconnect
    $input connect $source
    incr moved
  }
  estimate_parasitics -placement
  puts "port registers: $pass pass, $moved clock gates moved up the tree"
}

# Early port registers get delay: each group of them that shares a leaf and a
# tile is moved behind a chain of buffers beside it, one stage a round, until
# the group's mean lies within 20 ps of the clock's mean. Late ones are left
# to the tree.

set port_leaves {}
dict for {key members} $groups {
  set clock [lindex $key 0]
  set by_leaf {}
  foreach member $members {
    set iterm [lindex $member 1]
    dict lappend by_leaf [[$iterm getNet] getName] $iterm
  }
  dict for {leaf_name iterms} $by_leaf {
    for {set first 0} {$first < [llength $iterms]} {incr first $cluster_size} {
      lappend port_leaves [list $clock [lrange $iterms $first [expr { $first + $cluster_size - 1 }]] 0]
    }
  }
}

set leaf_index 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  set next {}
  foreach clock {pkt_clk fab_clk} {
    set port_mean($clock) [clock_mean $clock max]
  }
  foreach entry $port_leaves {
    lassign $entry clock iterms stages
    if { [group_offset $port_mean($clock) $iterms] > -20.0 } {
      lappend next $entry
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set source [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_port_$leaf_index]
    set leaf [odb::dbNet_create $block clknet_port_$leaf_index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
    incr leaf_index
    incr added
    lappend next [list $clock $iterms [expr { $stages + 1 }]]
  }
  set port_leaves $next
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  puts "port registers: round $round, $added delay stages added"
}

set balance [open $reports/cts_port_balance.rpt w]
foreach corner $corners side {max min} {
  foreach clock {pkt_clk fab_clk} {
    set mean [clock_mean $clock $side]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach entry $port_leaves {
      if { [lindex $entry 0] != $clock } {
        continue
      }
      foreach iterm [lindex $entry 1] {
        set offset [expr { [clock_arrival [iterm_pin $iterm] $side] - $mean }]
        incr count
        if { abs($offset) > abs($worst) } {
          set worst $offset
          set worst_pin [iterm_pin $iterm]
        }
      }
    }
    puts $balance [format "%s (%s) %s: %d port registers, mean %.1f ps, worst %+.1f ps at %s" \
      $corner $side $clock $count $mean $worst $worst_pin]
  }
}
close $balance
puts [exec cat $reports/cts_port_balance.rpt]

# timing repair at both corners
puts "before repair: [slack_figures $corners]"
repair_timing -setup -repair_tns 100 -verbose
repair_hold 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set figures [slack_figures $corners]
puts "after repair: $figures"

write_reports cts $corners
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    incr cells
  }
}
status cts "$figures, cells $cells"

write_db $build/cts.odb
