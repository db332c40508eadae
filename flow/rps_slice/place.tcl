source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan.odb
read_libraries
set_dont_use [get_lib_cells $::env(DONT_USE)]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# every endpoint timed
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

# global placement
# The placer's trial repairs stay virtual, because the buffers they would
# leave on scan_en and other wide nets are chains that the gain buffering
# below would only stack on.
# Cells are padded by a site on each side: in r08 the router's first pass
# left 4,482 end-of-line keep-outs on M2, where abutting cells' pins are
# reached.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0 -density 0.6

# tie cells
# Each constant load gets its own tie cell once the loads have places. Ties
# made before placement land on the load pins, inside the macros for theirs.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# electrical repair
# Gain buffering builds balanced trees for scan_en, which reaches every scan
# flop within the 400 ps port budget, and for the other wide nets. Plain
# repair_design would chain their buffers.
estimate_parasitics -placement
buffer_ports
repair_design -pre_placement
repair_design

# legal placement and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin fanout} \
  -digits 1 -group_path_count 5 > $reports/place_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin fanout} \
  -digits 1 -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# summary
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
report_wns -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
set summary [open $reports/place_summary.rpt a]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/place.odb
