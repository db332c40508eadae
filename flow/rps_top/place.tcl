read_db $::env(TOP_BUILD)/scan.odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
# The slices' input pins take the kit's 0.32 ns slew limit in the flow, since
# their timing views carry none: the final top of r14 drove some of them at
# up to 0.952 ns at SS. On a cell's pin the lower of this and the Liberty's
# own 320 ps holds, which is the same. Sign-off reads the SDC alone.
set_max_transition 320 [current_design]

# Sign-off holds scan_en low in func and times it in shift at 10 ns, so its
# setup against the func budget is left out of the flow's repair; its hold
# stays in.
set_false_path -setup -from [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

proc box_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# spine, from the slices as placed
set boxes [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { box_um [$block findInst $name] }]
set arm_west [expr { max([lindex $boxes 0 2], [lindex $boxes 2 2]) }]
set arm_east [expr { min([lindex $boxes 1 0], [lindex $boxes 3 0]) }]
set hub_south [expr { max([lindex $boxes 2 3], [lindex $boxes 3 3]) }]
set hub_north [expr { min([lindex $boxes 0 1], [lindex $boxes 1 1]) }]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# pin sides; every port must belong to a group
set sides [dict create \
  west {desc_* cpl_* pkt_clk pkt_rst_n} \
  east {get_*} \
  south {h* fab_clk fab_rst_n} \
  spine_end {scan_* test_mode}]
set grouped {}
dict for {side patterns} $sides {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  dict set grouped $side [lsort -unique $names]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set count 0
  dict for {side names} $grouped {
    incr count [expr { $name in $names }]
  }
  if { $count != 1 } {
    error "port $name belongs to $count pin groups"
  }
}

set_io_pin_constraint -pin_names [dict get $grouped west] -region left:$hub_south-$hub_north
set_io_pin_constraint -pin_names [dict get $grouped east] -region right:$hub_south-$hub_north
set_io_pin_constraint -pin_names [dict get $grouped south] -region bottom:$arm_west-$arm_east

# scan and test pins go wherever they are shortest, but only at the ends of the spine
set spine_only [list \
  -exclude left:0-$hub_south -exclude left:$hub_north-$die_height \
  -exclude right:0-$hub_south -exclude right:$hub_north-$die_height \
  -exclude bottom:0-$arm_west -exclude bottom:$arm_east-$die_width \
  -exclude top:0-$arm_west -exclude top:$arm_east-$die_width]

# port buffers
buffer_ports

# Global placement charges a placement blockage to every fence, near or far,
# which leaves the small fences a negative target density. The keep-out is
# lifted for global placement alone; no row runs under it, so legalization
# still keeps every cell out.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Each fence is filled at its own load: global placement raises a target
# below a fence's load to that load, so the target is the lowest load.
set density 1.0
foreach region [$block getRegions] {
  set cell_area 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  set region_area 0
  foreach box [$region getBoundaries] {
    set region_area [expr { $region_area + [$box getDX] * double([$box getDY]) }]
  }
  set density [expr { min($density, $cell_area / $region_area) }]
}
puts [format "placement density %.3f" $density]

# global placement, pins, global placement again
# Cells are padded by a site on each side, as in the slice, to ease pin access
# on M2. Timing- and routability-driven placement diverged here (GPL-0307),
# and timing-driven alone left a repair buffer that no row could take
# (DPL-0036), so the fences and the setup repair below place for timing.
set_placement_padding -global -left 1 -right 1
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5 {*}$spine_only
global_placement -pad_left 1 -pad_right 1 -density $density
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# The fences hold the units during global placement only. Repair buffers and
# the clock tree join no group, so legalizing with the fences in place would
# push them out of the units they serve.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# repair and legalize
# repair_design skips a net held constant by case analysis, and test_mode
# (0 in the functional mode) fans out to every clock gate and macro enable,
# so its case is lifted while the nets are repaired. Gain buffering first
# builds a balanced tree for scan_en, which reaches every scan flop; plain
# repair_design would chain its buffers across the die.
unset_case_analysis [get_ports test_mode]
repair_design -pre_placement
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

set cell_area 0
set cell_count 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  } else {
    set macro_area [expr { $macro_area + $area }]
  }
}
set core [$block getCoreArea]
set keepout_area 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr { $keepout_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]] }]
}
set spine_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area - $keepout_area }]
set summary [open $reports/place_summary.rpt w]
puts $summary [format "standard cells %d, %.1f um2 in %.1f um2 of spine: utilization %.1f%%" \
  $cell_count $cell_area $spine_area [expr { 100 * $cell_area / $spine_area }]]
close $summary
foreach command {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min}} {
  tee -file $reports/place_summary.rpt -append -quiet $command
}
puts [exec cat $reports/place_summary.rpt]

write_db $::env(TOP_BUILD)/place.odb

# layout picture
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Misc/Instances/Blockages visible true
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -resolution 0.25 $reports/placed.png
" false
