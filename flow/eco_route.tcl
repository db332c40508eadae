# usage: ECO_ROUTE_BUILD=build ECO_ROUTE_REPORTS=reports ECO_ROUTE_LEFS="tech.lef cells.lef"
#   ECO_ROUTE_SIGNAL=M2-M6 ECO_ROUTE_CLOCK=M4-M6 ECO_ROUTE_ADJUST="M2 0.5 M3 0.35" ECO_ROUTE_END_ITER=64
#   [ECO_ROUTE_KEEPOUT="0 0 1.08 180.36"]
#   openroad -exit flow/eco_route.tcl

source [file join [file dirname [info script]] eco_nets.tcl]

set build $::env(ECO_ROUTE_BUILD)
set reports $::env(ECO_ROUTE_REPORTS)
set work $build/eco_route

# The design is read from DEF. A scratch session that read the .odb and made
# its nets special has crashed on sky130hd.
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $work/scratch.def
set block [ord::get_db_block]

# same tech as the stage's database
eco_write_tech $block $work/tech_scratch.txt
set channel [open $work/tech.txt]
set expected [read $channel]
close $channel
set channel [open $work/tech_scratch.txt]
set found [read $channel]
close $channel
if {$expected ne $found} {
  error "eco route: the LEFs give other layers, vias or rules than the stage's database"
}

# ECO_ROUTE_KEEPOUT (um, "x1 y1 x2 y2 ...", optional) lists areas that no
# rerouted wire may enter, as routing obstructions on every routing layer
if {[info exists ::env(ECO_ROUTE_KEEPOUT)] && [string trim $::env(ECO_ROUTE_KEEPOUT)] ne ""} {
  set keepout $::env(ECO_ROUTE_KEEPOUT)
  if {[llength $keepout] % 4 != 0} {
    error "eco route: ECO_ROUTE_KEEPOUT needs four numbers a box, not '$keepout'"
  }
  set dbu [$block getDbUnitsPerMicron]
  set obstructions 0
  foreach {x1 y1 x2 y2} $keepout {
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      incr obstructions
    }
  }
  puts "eco route: $obstructions routing obstructions over [expr {[llength $keepout] / 4}] keep-out boxes"
}

set boxes [eco_read_counts $work/boxes.txt]
eco_check_held_boxes $block $boxes "after reading"
set route [eco_read_counts $work/route.txt]

# routing layers as in the route stage
set_routing_layers -signal $::env(ECO_ROUTE_SIGNAL) -clock $::env(ECO_ROUTE_CLOCK)
foreach {layers adjustment} $::env(ECO_ROUTE_ADJUST) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# guides
# The global router does not count the held wiring against its capacity (its
# resource table equals the route stage's), so the detailed router finds its
# own way around that metal.
set start [clock milliseconds]
global_route -allow_congestion -congestion_report_file $reports/eco_route_congestion.rpt -verbose
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# detailed route
set start [clock milliseconds]
set violations [eco_detailed_route $build $reports $::env(ECO_ROUTE_END_ITER)]
set detailed_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
eco_check_held_boxes $block $boxes "after routing"

set routed 0
set unrouted {}
dict for {name pins} $route {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {$pins >= 2} {
    lappend unrouted $name
  }
}
foreach name [lrange $unrouted 0 9] {
  puts "eco route: unrouted $name"
}

write_def $work/routed.def
set channel [open $work/result.txt w]
puts $channel "violations $violations"
puts $channel "routed $routed"
puts $channel "unrouted [llength $unrouted]"
puts $channel "held [dict size $boxes]"
puts $channel "global_seconds $global_seconds"
puts $channel "detailed_seconds $detailed_seconds"
close $channel
puts "eco route: $routed nets routed, [llength $unrouted] unrouted, router violations $violations"
