source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]

set corners {slow fast}
# ECO_FROM names the routed database that the round starts from: route, or a
# copy of an earlier round's eco.odb for a further round
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
read_db $build/$eco_from.odb
# ECO_REROUTE=changed (the default) routes the nets whose pins changed against
# the rest of the wiring held as fixed metal; all clears every signal wire and
# routes the block again from its guides
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute ni {all changed}} {
  error "ECO_REROUTE is all or changed, not $reroute"
}
if {$reroute eq "changed"} {
  file mkdir $build/eco_route
  write_def $build/eco_route/base.def
}
read_corners $corners
read_constraints
set_wire_models
set_dont_use $::env(TOP_DONT_USE)
set_placement_padding -global -left 1 -right 1
set_thread_count $::env(TOP_CORES)
set block [ord::get_db_block]

# parasitics of the routed wires, the same set at both corners
# extract_parasitics drops the router's patches from the database that it
# reads, and the wires kept here must keep theirs, so the extraction runs on
# the saved database in a session of its own.
exec env EXTRACT_DB=$build/$eco_from.odb EXTRACT_SPEF=$build/eco_routed.spef \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_routed.spef
}
# the port budgets count from the register at the mean clock arrival, which
# the SDC picks from the loaded wires, so it is read again as sign-off reads it
read_constraints
puts "routed: [slack_figures $corners]"
write_reports eco_before_repair $corners

# repair
set before [eco_net_pins $block]
set masters [eco_masters $block]
global_route -start_incremental
# repair_design has no estimated parasitics here (EST-0027), so it judges a
# net without its routed wire, and a net that it changes loses its extracted
# one. In r14 it left 31 pins over 0.32 ns at SS that sign-off and the final stage's extraction both read: the
# configuration registers' write data to the slices (a BUFx2 driving 200 um
# to one slice pin) and a rebuffered net whose BUFx3 drives three BUFx24 up
# to 100 um apart (0.36 ns at FF as well, so its wire dominates). Each net
# with a pin over the limit less a margin, read on the extracted wires, gets
# a stronger driver where that is a small buffer or inverter, and where its
# loads reach farther than MIN_REACH um, buffers towards the far loads at
# most SEGMENT um apart. The margin is applied as a limit on every pin, and
# the slices' own pins are then left out. Their views carry no limit, and the
# design limit that read_constraints sets from placement on is not seen by
# repair_design, which left 48 slice pins at up to 0.485 ns after placement
# in r16. With those pins in this step, r16's ECO buffered 225 nets, 804 nets
# were routed again, and the scratch route kept 302 violations after its 16
# passes. In a first attempt of r15 the SDC limited every pin, 1,006 nets
# were routed again, and 1,535 violations were left after six passes. Run
# after repair_design,
# this step missed the nets that the repair had buffered (up to 0.418 ns at
# SS after r15's first round), so it runs first.
source [file join [file dirname [info script]] .. eco_slew.tcl]
if {[repair_slew_on_wires 320.0 8.0 40.0 120.0 BUFx4f_ASAP7_75t_L] > 0} {
  error "eco: a net over the slew limit has no cell driver"
}

# Slew and capacitance on the extracted wires: the global route's repair saw
# estimated wires, and sign-off of r08 read slews up to 0.468 ns against
# 0.32 at SS in the credit unit and the configuration registers. The margins
# allow for the difference between this extraction and sign-off's.
# The nets into the slices' pins are held out, as in the slew step. The design
# limit that the flow sets from placement on reaches those pins here through
# the extracted wires: in r17 the repair put 124 buffers on 126 nets, mostly
# at the hub's ends of the descriptor buses, 614 nets were routed again, and
# 63 markers were left after 16 passes, 52 of them where the new nets turn
# round slice 3's corner. Held out, it puts 8 buffers on 13 nets, and 385 nets
# are routed again.
set slice_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name==rps_slice"] -filter "direction==input"]]
set_dont_touch $slice_nets
repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_touch $slice_nets

# Setup is repaired by sizing and threshold swaps alone: a buffer that the
# repair adds has no global route yet, and the resizer stops on it (RSZ-0074).
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_hold 10

# At global route in r14 the hold repair left the skid entries at -17.9 ps
# (RSZ-0064), with 900 ps of setup to spare: their gated clock arrives about
# 160 ps after the slices' registers, and each buffer it tried on the slice's
# output net was taken out again. What it leaves gets one hold cell on the
# register's own branch of the net, so that the net's other loads keep their
# timing.
proc hold_at_load_pins {corners margin setup_floor cell} {
  # a timing query frees the path ends, so the names are taken first
  set names {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
  }
  set count 0
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin slack_max] < $setup_floor} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_[incr count] -net_name eco_hold_net_$count
  }
  return $count
}
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
puts "eco: [hold_at_load_pins $corners 10.0 100.0 HB2xp67_ASAP7_75t_L] hold cells at register inputs"
set_dont_use $hold_cells
puts "after hold repair: [slack_figures $corners]"
# A hold buffer can cost setup that the hold repair's own estimate did not
# show: with a 10 ps margin on the slice's routed r11 database, one HB4xp67
# on desc_data[75] left setup at -25.9 ps (SS) on two endpoints. A second
# round of sizing alone wins it back and keeps the new buffers.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
set locked [eco_lock_cells $block $masters]
detailed_placement
eco_unlock_cells $locked

# The nets that this round changed have no extracted wire, so the step above
# and the repairs judged them without one: in r15's second round a long-wire
# buffer's input and a hold buffer's output, both new, were left at 0.396
# and 0.379 ns at SS. Those nets are judged again on placement estimates,
# with a wider margin for the estimate, and the step repairs them alone. The
# estimate runs in a session of its own, since the resizer cannot change the
# netlist here once it has estimated (EST-0104).
proc eco_changed_nets {block before} {
  set after [eco_net_pins $block]
  set changed [dict create]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  return $changed
}
set changed [eco_changed_nets $block $before]
write_db $build/eco_placed.odb
exec env PROBE_DB=$build/eco_placed.odb PROBE_REPORT=$reports/eco_slew_changed.rpt PROBE_LIMIT=[expr {320.0 * 0.85}] \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] slew_probe.tcl] >@ stdout 2>@ stderr
file delete $build/eco_placed.odb
set placed [eco_masters $block]
if {[repair_slew_on_wires 320.0 15.0 40.0 120.0 BUFx4f_ASAP7_75t_L changed $changed $reports/eco_slew_changed.rpt] > 0} {
  error "eco: a changed net over the slew limit has no cell driver"
}
set locked [eco_lock_cells $block $placed]
detailed_placement
eco_unlock_cells $locked
check_placement -verbose

# rerouting
# The router runs until it has no violation left or pass ECO_END_ITER
# (counted from 0) is done.
set touched [eco_clear_changed_wires $block $before]
puts "eco: $touched nets with changed pins"
if {[file exists $build/eco_noaccess.txt]} {
  set channel [open $build/eco_noaccess.txt]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set cleared [eco_clear_pin_nets $block $names]
  puts "eco: wires of $cleared nets on [llength $names] pins without access in an earlier attempt cleared"
  incr touched $cleared
}
# A rerouted net can end in a short with held metal that the scratch router
# may not move: in r14 eleven shorts on M2 stayed from its seventh pass on. An
# earlier attempt lists both nets of each such marker, and their wires are
# cleared here so that both are routed again.
if {[file exists $build/eco_conflicts.txt]} {
  set channel [open $build/eco_conflicts.txt]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name from $build/eco_conflicts.txt"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets in shorts with held metal in an earlier attempt cleared"
  incr touched $cleared
}
global_route -end_incremental
if {$reroute eq "all"} {
  puts "eco: wires of [eco_clear_all_wires $block] nets cleared"
}
set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
set summary [open $reports/eco_summary.rpt w]
puts $summary "reroute $reroute, nets with changed pins $touched"
close $summary
# With no pin changed the routed wires stand as they are, and the router is
# not run: its own violations are those of the route stage's summary.
if {$touched == 0 && $reroute eq "changed"} {
  set summary [open $reports/eco_summary.rpt a]
  puts $summary "no net has changed pins: the router was not run, and the routed wires are kept"
  close $summary
  puts "eco: no net has changed pins, routing kept"
  write_db $build/eco.odb
  file delete $build/eco_routed.spef
  exit
}

# nets that the router is to route
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  dict set rerouted [$net getName] 1
}

if {$reroute eq "changed"} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_256x32.lef $::env(TOP_SLICE_LEF)]
  if {[catch {eco_route_changed $build $reports $end_iter $lefs M2-M7 M4-M7 {M2 0.35 M3 0.25 M4-M7 0.15}} violations]} {
    # the nets of every marker left, for the next attempt
    if {[file exists $reports/eco_drc.rpt]} {
      set channel [open $reports/eco_drc.rpt]
      set nets [regexp -all -inline {net:(\S+)} [read $channel]]
      close $channel
      set channel [open $build/eco_conflicts.txt a]
      foreach {match name} $nets {
        puts $channel $name
      }
      close $channel
    }
    error $violations
  }
} else {
  set violations [eco_detailed_route $build $reports $end_iter]
}

# The router's checker then reads the spliced wires with the held ones. In
# r17 sign-off found a short on V2 between a rerouted net and a held one, under
# a cell that the ECO had resized and moved, which the scratch route had not
# reported. A short that touches a rerouted net sends the nets of that marker
# to the next attempt, as the scratch route's own markers do. Other markers
# are counted only, since the checker also reports some at its tiles' edges
# on a clean route.
proc eco_check_shorts {block reports rerouted} {
  drt::check_drc -output_file $reports/eco_check_drc.rpt
  set channel [open $reports/eco_check_drc.rpt]
  set lines [split [read $channel] \n]
  close $channel
  set markers 0
  set shorts 0
  set nets {}
  set type ""
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr markers
      continue
    }
    if {[string trim $line] eq "" || [regexp {^\s*bbox = } $line]} continue
    if {![regexp {^\s*srcs:} $line]} {
      error "eco: line not understood in $reports/eco_check_drc.rpt: $line"
    }
    if {![string match *Short* $type]} continue
    set names {}
    set hit 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: no net $name from $reports/eco_check_drc.rpt"
      }
      lappend names [$net getName]
      if {[dict exists $rerouted [$net getName]]} {
        set hit 1
      }
    }
    if {$hit} {
      incr shorts
      lappend nets {*}$names
    }
  }
  return [list $markers $shorts [lsort -unique $nets]]
}
lassign [eco_check_shorts $block $reports $rerouted] markers shorts short_nets
set summary [open $reports/eco_summary.rpt a]
puts $summary "checker after the route: $markers markers, $shorts shorts on rerouted nets"
close $summary
puts "eco: checker after the route: $markers markers, $shorts shorts on rerouted nets"
if {$shorts > 0} {
  set channel [open $build/eco_conflicts.txt a]
  puts $channel [join $short_nets \n]
  close $channel
  error "eco: $shorts shorts between rerouted and other wiring after the route, nets listed in $build/eco_conflicts.txt for the next attempt"
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set summary [open $reports/eco_summary.rpt a]
puts $summary "router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
status eco "nets rerouted $touched, router violations $violations, antennas $antennas"
write_db $build/eco.odb
file delete $build/eco_routed.spef
