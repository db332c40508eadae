# usage: BUILD_DIR=folder ECO_BASE=eco.odb ECO_PATCHED=patch.odb openroad -no_init -exit eco/route.tcl
#
# Routes the nets that the patch changed against the base's wiring, held as
# fixed metal, and writes eco.odb for the slice's final stage.

set flow [file join [file dirname [file normalize [info script]]] .. flow]
source $flow/rps_slice/setup.tcl
source $flow/eco_nets.tcl
set reports $build/reports
file mkdir $build/eco_route $reports

# base wiring and pins
# The base's DEF comes from a session of its own, since this one holds the
# patched database.
set script $build/eco_route/base_def.tcl
set channel [open $script w]
puts $channel "read_db $::env(ECO_BASE)\nwrite_def $build/eco_route/base.def"
close $channel
exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set before [eco_net_pins [[$base_db getChip] getBlock]]

# patched database
read_db $::env(ECO_PATCHED)
set block [ord::get_db_block]
set touched [eco_clear_changed_wires $block $before]
puts "eco route: $touched nets with changed pins"
if {$touched == 0} {
  error "eco route: the patch changed no net"
}
# nets of the markers that an earlier attempt's scratch route left, and of
# the cells around them (eco_list_marker_nets)
if {[file exists $build/eco_conflicts.txt]} {
  set cleared [eco_clear_listed_nets $block $build/eco_conflicts.txt]
  puts "eco route: wires of $cleared nets in or beside markers of an earlier attempt cleared"
  incr touched $cleared
}
set summary [open $reports/eco_summary.rpt w]
puts $summary "revision patch, nets with changed pins or in earlier markers $touched"
close $summary

# route as in the slice's own ECO
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
# rerouted wires stay out of the margins west and north of the core, as in
# the base's ECO (flow/rps_slice/eco.tcl)
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout {}
foreach coordinate [list [$die xMin] [$die yMin] [$core xMin] [$die yMax] [$die xMin] [$core yMax] [$die xMax] [$die yMax]] {
  lappend keepout [expr {double($coordinate) / $dbu}]
}
if {[catch {eco_route_changed $build $reports $end_iter $lefs M2-M6 M4-M6 {M2 0.5 M3 0.35 M4-M6 0.2} $keepout} violations]} {
  # markers left in the scratch route: their nets and those of the cells
  # within 1 um of them go to the next attempt
  if {[string match "eco route: * router violations *" $violations] && [file exists $reports/eco_drc.rpt]} {
    set markers [eco_list_marker_nets $block $reports/eco_drc.rpt $build/eco_conflicts.txt 1]
    puts "eco route: the nets in and beside $markers markers go to the next attempt ($build/eco_conflicts.txt)"
  }
  error $violations
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set summary [open $reports/eco_summary.rpt a]
puts $summary "router violations $violations after pass $end_iter (from 0), antenna violations $antennas"
close $summary
write_db $build/eco.odb
