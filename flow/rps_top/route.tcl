source [file join [file dirname [info script]] setup.tcl]

# TOP_ROUTE_STEP is global (cts.odb to grt.odb) or detailed (grt.odb to route.odb)
set step $::env(TOP_ROUTE_STEP)
set corners {slow fast}
read_db $build/[dict get {global cts detailed grt} $step].odb
read_corners $corners
read_constraints
set_wire_models
set_dont_use $::env(TOP_DONT_USE)
set_placement_padding -global -left 1 -right 1
set_thread_count $::env(TOP_CORES)

set block [ord::get_db_block]

# M2 carries every cell pin's access, which the global router does not see.
# At a flat 0.15 its guides took about 0.6 of M2 in the hub's corridors, where
# the first detailed pass left up to 1,012 markers in a 20 um bin (r08). M2
# and M3 are held back harder, as in the slice, as far as the hub allows:
# with the banks' channels at 20 um, 0.35 and 0.25 routed the placed top
# without overflow, and 0.5 and 0.35 still overflowed after 17 of the
# router's extra iterations.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# global routing, which must end without overflow; returns the overflow
proc route_globally {} {
  global reports
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $reports/grt_congestion.rpt -verbose
  set log [utl::teeStringEnd]
  set overflow -1
  foreach line [split $log \n] {
    if { [regexp {^Total\s.*\s(\d+)\s*$} $line -> total] } {
      set overflow $total
    }
  }
  if { $overflow < 0 } {
    error "no congestion summary in the global router's output"
  }
  return $overflow
}

# the global route's parasitics, fixed for the repair that follows
proc global_parasitics {corners} {
  global build
  # one file a corner, named by the corner
  estimate_parasitics -global_routing -spef_file $build/grt.spef
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/grt_$corner.spef
  }
}

if { $step == "global" } {
  pin_access
  set overflow [route_globally]
  if { $overflow > 0 } {
    write_db $build/grt_failed.odb
    error "global route overflow $overflow; see $reports/grt_congestion.rpt"
  }

  # repair with global-route parasitics
  # With the router's own parasitics each move reroutes and legalises the
  # block, 40 s a move at the top: hold repair on 987 endpoints ran for three
  # hours (r10). The global route's parasitics are written once and read back,
  # so that only the nets that the repair changes are estimated anew, from
  # placement. The router then routes only those nets again: a full route
  # after the repair moved the credit unit's paths by up to 100 ps against
  # the repair's estimate (r12).
  global_parasitics $corners
  puts "at global route: [slack_figures $corners]"
  # incremental routes print no congestion table, so they stop on overflow
  grt::set_allow_congestion 0
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -verbose
  repair_hold 15
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # The setup repair reached +0.03 ps on its own estimate, and the hold
  # buffers, their legalisation and the route after them took the credit
  # unit's paths back to -101.3 ps (r08). Sizing and threshold swaps alone,
  # as in the ECO, then met setup with 68 cells resized (47 swapped to SLVT)
  # and fast hold at +8.3 ps, in a trial on r08's grt.odb.
  global_parasitics $corners
  puts "after the first repair: [slack_figures $corners]"
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  estimate_parasitics -global_routing
  set figures [slack_figures $corners]
  puts "after repair: $figures"
  write_reports grt $corners

  set cells 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "CORE" } {
      incr cells
    }
  }
  status grt "$figures, overflow $overflow, cells $cells"
  write_db $build/grt.odb
  exit
}

if { ![grt::have_routes] } {
  error "grt.odb has no global routes"
}

# The router runs to its own end, no violation left or its 64th pass, unless
# ROUTE_END_ITER (counted from 0) stops it earlier.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/maze.log \
  -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
# ASAP7's technology LEF has no antenna rules and the kit has no diode cell,
# so this only confirms that nothing is flagged.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
estimate_parasitics -global_routing
set figures [slack_figures $corners]
set summary [open $reports/route_summary.rpt w]
puts $summary "router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
status route "$figures (global-route parasitics), router violations $violations, antennas $antennas"
if { $violations > 0 } {
  puts "WARNING: detailed routing left $violations violations; see $reports/route_drc.rpt"
}
write_db $build/route.odb
