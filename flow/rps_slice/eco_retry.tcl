source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]

# A further route of an ECO round whose router stopped on pins without an
# access point (DRT-1231), in a session of its own: the wires around every
# pin listed so far are cleared, and the router runs again.
read_db $build/eco_cleared.odb
set reports $build/reports
set block [ord::get_db_block]
set channel [open $build/eco_noaccess.txt]
set names [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
set cleared [eco_clear_around_pins $block $names]
puts "eco retry: [llength $names] pins without access, wires of $cleared nets cleared"
write_db $build/eco_cleared.odb

set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 20}]
set violations [eco_detailed_route $build $reports $end_iter]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set summary [open $reports/eco_summary.rpt a]
puts $summary "retry after [llength $names] pins without access, wires of $cleared nets cleared: router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
puts "eco retry: router violations $violations, antenna violations $antennas"
write_db $build/eco.odb
file delete $build/eco_cleared.odb
