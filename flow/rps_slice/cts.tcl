source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/place.odb
read_corner_libraries
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -global -left 1 -right 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# test_mode fanout
# The SDC holds test_mode constant in both modes, and repair_design passes over
# constant nets, which left the port driving every clock gate's SE pin with
# 2.4 ns of slew. The case analysis is lifted for this repair alone.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set clock_net [[$block findBTerm pkt_clk] getNet]

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers around them. Their clock pins are taken off pkt_clk here
# and joined to the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins held back: [llength $macro_clock_pins]"

# clock tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -repair_clock_nets

# macro clock buffers
# Each macro gets a leaf buffer of its own beside its clock pin, driven from
# the branch above the nearest register leaf, because a 25 fF macro clock pin
# at the end of a shared leaf across the channel gave 180 ps of clock slew. The
# leaf must have buffers alone between it and the port, so no clock gate stands
# in front of a macro.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated_leaf {net} {
  global clock_net
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    return 0
  }
  while {$net ne $clock_net} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ne $clock_net && [ungated_leaf $net]} {
    lappend leaves $net
  }
}
puts "register leaves without a gate: [llength $leaves]"

set dbu [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set index 0
dict for {macro iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach net $leaves {
    lassign [[[driver_iterm $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set leaf_buffer [[driver_iterm $nearest] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # just outside the halo, on the pin side
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - 3 * $dbu - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $x [expr {min($pin_y, [$box yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, fed from %s (nearest leaf buffer %.1f um away)" \
    [$macro getName] [llength $iterms] [$buffer getName] [$branch getName] [expr {$best / double($dbu)}]]
  incr index
}

# legal placement of the tree
detailed_placement
estimate_parasitics -placement

# constraints with the built tree
read_tree_constraints
estimate_parasitics -placement

# macro clock lead
# Each macro input needs 45 to 55 ps of hold at the fast corner, which took
# 2,367 hold buffers at the macro pins in r08, while setup into the macros had
# 86 ps (contexts), 176 ps (slot heads) and 388 ps (flow table) to spare at
# the slow corner. Each macro's clock buffer is moved up the tree to the net
# whose arrival puts the macro this far ahead of the registers' mean, in ps at
# the slow corner.
set macro_lead {fakeram_256x128 40 fakeregfile_128x64 60 fakeram7_256x32 80}

proc tree_candidates {} {
  global block clock_net
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_macro_* [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set upstream [[[$driver getInst] findITerm A] getNet]
    set ungated 1
    while {$upstream ne $clock_net} {
      set up [driver_iterm $upstream]
      if {$up eq "" || ![string match BUF* [[[$up getInst] getMaster] getName]]} {
        set ungated 0
        break
      }
      set upstream [[[$up getInst] findITerm A] getNet]
    }
    if {$ungated} {
      lappend found [list $net [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] \
        {*}[[$driver getInst] getLocation]]
    }
  }
  return $found
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  expr {$total / $count}
}

# Among tree nets within 10 ps of the wanted arrival, the one whose driver
# lies nearest the buffer is taken.
proc lead_source {candidates wanted x y} {
  set best_error 1e9
  foreach candidate $candidates {
    set best_error [expr {min($best_error, abs([lindex $candidate 1] - $wanted))}]
  }
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    if {abs($arrival - $wanted) > $best_error + 10.0} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc macro_arrival {buffer} {
  set worst 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise])}]
    }
  }
  return $worst
}

set mean [register_mean]
set lead_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    lappend lead_buffers $inst
  }
}
foreach pass {first second} {
  set candidates [tree_candidates]
  foreach buffer $lead_buffers {
    set macro ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set macro [$iterm getInst]
      }
    }
    set lead [dict get $macro_lead [[$macro getMaster] getName]]
    set input [$buffer findITerm A]
    set source_arrival [get_property [get_pins [[[driver_iterm [$input getNet]] getInst] getName]/Y] arrival_max_rise]
    set error [expr {[macro_arrival $buffer] - ($mean - $lead)}]
    set source [lead_source $candidates [expr {$source_arrival - $error}] {*}[$buffer getLocation]]
    $input disconnect
    $input connect $source
    estimate_parasitics -placement
  }
}
foreach buffer $lead_buffers {
  puts [format "macro lead: %s from %s, %.1f ps ahead of the register mean %.1f ps" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [expr {$mean - [macro_arrival $buffer]}] $mean]
}
report_stage cts_before_repair

# setup and hold repair at every corner
# Hold is repaired 10 ps beyond zero, because the slice's hold reads up to 6 ps
# worse when the top is timed flat.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
write_db $build/cts.odb
report_stage cts
report_cts -out_file $build/reports/cts_tree.rpt
