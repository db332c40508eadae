source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]
source [file join [file dirname [info script]] .. eco_slew.tcl]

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
read_corner_libraries
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -global -left 1 -right 1
source $platform/setRC.tcl
set reports $build/reports
set block [ord::get_db_block]

# parasitics of the routed wires
# extract_parasitics drops the router's patches from the database that it
# reads, and the wires kept here must keep theirs, so the extraction runs on
# the saved database in a session of its own. The kit's extraction rules hold
# one process corner, so every timing corner reads the same set.
exec env EXTRACT_DB=$build/$eco_from.odb EXTRACT_SPEF=$build/eco_routed.spef \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/eco_routed.spef
}
# The port budgets count from the register whose clock arrival lies nearest
# the mean, chosen when the constraints are read, so they are read on the
# extracted wires as in the final stage and in sign-off. Read on the placement
# estimate, they let the repair add a hold buffer on desc_data[56] that left
# its setup at -31.2 ps at SS in sign-off (r21).
read_tree_constraints
report_stage eco_before_repair

# repair
set before [eco_net_pins $block]
set masters [eco_masters $block]
global_route -start_incremental
# Slew and capacitance on the extracted wires first, with the top's step: the
# route stage repairs them on estimates, and in r28 a weak gate's routed wire
# left two loads at 377 ps and its own output at 28.7 fF at SS, which the
# final stage and sign-off read and no repair below looks at.
if {[repair_slew_on_wires 320.0 8.0 40.0 120.0 BUFx4f_ASAP7_75t_L targets * {} {-max_slew -max_capacitance}] > 0} {
  error "eco: a net over the slew or capacitance limit has no cell driver"
}
# Setup is repaired by sizing and threshold swaps alone: a buffer that the
# repair adds has no global route yet, and the resizer stops on it (RSZ-0074).
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
# ECO_HOLD_MARGIN (ps, default 10) is the margin that hold repair keeps on
# paths between the slice's own registers and macros, whose hold reads 4 to 6
# ps worse in flat timing than in the slice alone. Paths from and to the
# ports are repaired to 0: their hold rests on the port budget, and the top's
# repair times them against the slice's views. With the margin on the ports
# too, a hold buffer on desc_data[75] cost its setup path 124 ps and setup
# read -26.5 ps at SS once routed and extracted (r13), which the sizing round
# below did not see on the unrouted estimate.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
repair_hold 0
if {$hold_margin > 0} {
  set ports_in [all_inputs -no_clocks]
  set ports_out [all_outputs]
  set_false_path -hold -from $ports_in
  set_false_path -hold -to $ports_out
  repair_hold $hold_margin
  unset_path_exceptions -hold -from $ports_in
  unset_path_exceptions -hold -to $ports_out
}
# A hold buffer can cost setup that the hold repair's own estimate did not
# show: with a 10 ps margin on the slice's routed r11 database, one HB4xp67
# on desc_data[75] left setup at -25.9 ps (SS) on two endpoints. A second
# round of sizing alone wins it back and keeps the new buffers.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
set locked [eco_lock_cells $block $masters]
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
# nets of the markers that an earlier attempt's scratch route left, and of
# the cells around them (eco_list_marker_nets in flow/eco_nets.tcl)
if {[file exists $build/eco_conflicts.txt]} {
  set cleared [eco_clear_listed_nets $block $build/eco_conflicts.txt]
  puts "eco: wires of $cleared nets in or beside markers of an earlier attempt cleared"
  incr touched $cleared
}
# The margins between the die and the core on the west and north hold no pin,
# so the slice's abstract, written from the clock-tree database for the top's
# placement and routing, leaves them open and the top may route there. No
# wire may enter them: in r22 the route stage ran three nets on M2 and M3 at
# x = 1.017 to 1.089 um, and the final abstract's obstructions began at 1.003
# um against the provisional abstract's 1.08 um, on which the top had been
# routed. The ECO (rerouting the changed nets, the default) clears the wires
# of nets that enter them, and the scratch route keeps every rerouted wire
# out of them.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set margins [list [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
  [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]]]
set keepout {}
foreach box $margins {
  foreach coordinate $box {
    lappend keepout [expr {double($coordinate) / $dbu}]
  }
}
if {$reroute eq "changed"} {
  # a via's metal reaches past the wire's edge: r22's route stage left a
  # VIA23 at x = 1.089 um whose M2 began at 1.075 um
  set reach 0
  foreach via [[[ord::get_db] getTech] getVias] {
    foreach box [$via getBoxes] {
      foreach extent [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        set reach [expr {max($reach, abs($extent))}]
      }
    }
  }
  eco_write_tech $block $build/eco_route/tech_base.txt
  set entering [exec python3 $eco_flow_dir/eco_def.py enter --tech $build/eco_route/tech_base.txt \
    --def $build/eco_route/base.def --box {*}[lindex $margins 0] --box {*}[lindex $margins 1] \
    --via-reach $reach 2>@ stderr]
  set cleared 0
  foreach name $entering {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets that enter the west or north margin cleared: [lrange $entering 0 9]"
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

if {$reroute eq "changed"} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
  foreach macro $macro_masters {
    lappend lefs $platform/lef/$macro.lef
  }
  if {[catch {eco_route_changed $build $reports $end_iter $lefs M2-M6 M4-M6 {M2 0.5 M3 0.35 M4-M6 0.2} $keepout} violations]} {
    # markers left in the scratch route: their nets and those of the cells
    # within 1 um of them go to the next attempt
    if {[string match "eco route: * router violations *" $violations] && [file exists $reports/eco_drc.rpt]} {
      set markers [eco_list_marker_nets $block $reports/eco_drc.rpt $build/eco_conflicts.txt 1]
      puts "eco: the nets in and beside $markers markers go to the next attempt ($build/eco_conflicts.txt)"
    }
    error $violations
  }
} else {
  set violations [eco_detailed_route $build $reports $end_iter]
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set summary [open $reports/eco_summary.rpt a]
puts $summary "router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
puts "eco: router violations $violations, antenna violations $antennas"
write_db $build/eco.odb
file delete $build/eco_routed.spef
