source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ROUTE_FROM=grt restarts at detailed routing from the saved global route
set restart [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "grt"}]
read_db [expr {$restart ? "$build/grt.odb" : "$build/cts.odb"}]
read_corner_libraries
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -global -left 1 -right 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_tree_constraints
set reports $build/reports

# routing layers
# Clock nets stay on M4 to M6, where the tree was estimated (M5).
set_routing_layers -signal M2-M6 -clock M4-M6
# M2 carries every cell pin's access, which the global router does not see:
# with a flat 0.25 the first detailed pass left 20,542 violations, 8,432 of
# them end-of-line keep-outs and shorts on M2 (r04, r06). M2 and M3 are
# derated harder so that their guides leave room for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2

# global route, stopped by overflow or an unreached macro pin
# The overflow is read from the router's final congestion table, and a macro
# pin counts as reached when a guide of its net on the pin's layer overlaps it.
# Unread macro outputs sit alone on their nets and have nothing to reach.
proc route_globally {label} {
  global reports
  set block [ord::get_db_block]
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $reports/congestion_$label.rpt -verbose
  set log [utl::teeStringEnd]
  if {![regexp {Final congestion report.*\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
    error "global route $label: no congestion table in the router's output"
  }

  set pins 0
  set unused 0
  set unreached {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr unused
        continue
      }
      incr pins
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set pin [$iterm getBBox]
      set reached 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] eq $layer
            && [$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
            && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "global route $label: overflow $overflow (horizontal $horizontal, vertical $vertical), macro pins reached [expr {$pins - [llength $unreached]}] of $pins ($unused unread outputs left out)"
  foreach name [lrange $unreached 0 19] {
    puts "  unreached $name"
  }
  if {$overflow > 0 || [llength $unreached]} {
    error "global route $label: overflow $overflow, [llength $unreached] macro pins unreached"
  }
}

if {!$restart} {
  # global route
  pin_access
  route_globally initial

  # timing with global-route parasitics
  estimate_parasitics -global_routing
  report_stage grt_before_repair

  # repair at global route
  # The design is routed again in full afterwards, which takes half a minute and
  # gives the congestion table anew. That route read 20 ps worse in setup than
  # the repair's own estimate, hence the wider setup margin here.
  repair_design
  repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
  repair_hold 10
  detailed_placement
  check_placement -verbose
  route_globally repaired

  # The repair reached +10 ps of hold on its own estimate, but the global
  # route after it moved the nets at the context macros' write-data pins, and
  # fast hold read -14.7 ps after it (r07). Hold is repaired once more on that
  # route's parasitics, which moves far fewer cells, and the block is routed
  # globally a last time. A 30 ps margin in the first repair instead left 5,803
  # endpoints short of it and took 750 buffers in 360 iterations for 11.5 ps.
  estimate_parasitics -global_routing
  report_stage grt_second_repair
  repair_hold 10
  detailed_placement
  check_placement -verbose
  route_globally final
  global_connect
  check_supply_pins

  estimate_parasitics -global_routing
  write_db $build/grt.odb
  write_guides $build/route.guide
  report_stage grt
}

# detailed route
# The router runs to its own end, no violation left or its 64th pass, unless
# ROUTE_END_ITER (counted from 0) stops it earlier.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

# antennas
# The kit's LEF has no antenna rules and the library no diode, so the check
# below is the whole of antenna work here.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "antenna violations: $antennas"

set summary [open $reports/route_summary.rpt w]
puts $summary "router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
write_db $build/route.odb
