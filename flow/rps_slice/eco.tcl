source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]

read_db $build/route.odb
read_corner_libraries
set_dont_use [get_lib_cells $::env(DONT_USE)]
source $platform/setRC.tcl
read_tree_constraints
set reports $build/reports
set block [ord::get_db_block]

# parasitics of the routed wires
# The kit's extraction rules hold one process corner, so every timing corner
# reads the same set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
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
repair_timing -hold -hold_margin 10 -verbose
set locked [eco_lock_cells $block $masters]
detailed_placement
eco_unlock_cells $locked
check_placement -verbose

# wires of nets whose pins changed are rerouted
set touched [eco_clear_changed_wires $block $before]
puts "eco: $touched nets rerouted"
global_route -end_incremental

# The router's first pass connects the changed nets and keeps the rest of
# the routing; the route stage's remaining violations are not worked on here.
set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 0}]
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log \
  -droute_end_iter $end_iter -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set summary [open $reports/eco_summary.rpt w]
puts $summary "nets rerouted $touched, router violations $violations, antenna violations $antennas"
close $summary
puts "eco: router violations $violations, antenna violations $antennas"
write_db $build/eco.odb
file delete $build/eco_routed.spef
