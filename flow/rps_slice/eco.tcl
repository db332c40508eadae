source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]

# ECO_FROM names the routed database that the round starts from: route, or a
# copy of an earlier round's eco.odb for a further round
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
read_db $build/$eco_from.odb
read_corner_libraries
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -global -left 1 -right 1
source $platform/setRC.tcl
read_tree_constraints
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
report_stage eco_before_repair

# repair
set before [eco_net_pins $block]
set masters [eco_masters $block]
global_route -start_incremental
# Setup is repaired by sizing and threshold swaps alone: a buffer that the
# repair adds has no global route yet, and the resizer stops on it (RSZ-0074).
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
# ECO_HOLD_MARGIN (ps, default 10) is the margin that hold repair keeps
repair_hold [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set locked [eco_lock_cells $block $masters]
detailed_placement
eco_unlock_cells $locked
check_placement -verbose

# rerouting
# The default, ECO_REROUTE=changed, clears only the wires of nets whose pins
# changed and keeps the rest of the routing; all clears every signal wire and
# routes the block again from its guides. Either way the router runs until it
# has no violation left or pass ECO_END_ITER (counted from 0) is done.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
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
global_route -end_incremental
if {$reroute eq "all"} {
  puts "eco: wires of [eco_clear_all_wires $block] nets cleared"
  set default_end 64
} elseif {$reroute eq "changed"} {
  set default_end 64
} else {
  error "ECO_REROUTE is all or changed, not $reroute"
}
set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : $default_end}]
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

set violations [eco_detailed_route $build $reports $end_iter]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set summary [open $reports/eco_summary.rpt a]
puts $summary "router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
puts "eco: router violations $violations, antenna violations $antennas"
write_db $build/eco.odb
file delete $build/eco_routed.spef
