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

# Bins of the spine in which global placement left no cell each take the
# nearest cell of the spine, because the fences fill at their lowest load and
# a corner away from every pin can stay empty: r26 left one bin of the north
# arm so. The bins are those of the plain-channel target, at most 12 um on a
# side, and a bin more than half under a macro's halo or the keep-out is left.
set slice_west [expr { min([lindex $boxes 0 0], [lindex $boxes 2 0]) }]
set slice_east [expr { max([lindex $boxes 1 2], [lindex $boxes 3 2]) }]
set slice_south [expr { min([lindex $boxes 2 1], [lindex $boxes 3 1]) }]
set slice_north [expr { max([lindex $boxes 0 3], [lindex $boxes 1 3]) }]
set occupied {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend occupied [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend occupied [list [expr { $x1 - 2 }] [expr { $y1 - 2 }] [expr { $x2 + 2 }] [expr { $y2 + 2 }]]
  }
}
set movable {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "CORE" && ![string match TAPCELL* $name] && ![$inst isFixed] } {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend movable [list $inst [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  }
}
set moved {}
set spine [list [list $slice_west $hub_south $slice_east $hub_north] \
  [list $arm_west $hub_north $arm_east $slice_north] [list $arm_west $slice_south $arm_east $hub_south]]

# A moved cell stays where it went, and a bin that a move emptied is filled
# in the next pass.
for {set pass 0} {$pass < 4} {incr pass} {
  set filled 0
  foreach box $spine {
    lassign $box x1 y1 x2 y2
    set columns [expr { int(ceil(($x2 - $x1) / 12.0)) }]
    set rows [expr { int(ceil(($y2 - $y1) / 12.0)) }]
    set width [expr { ($x2 - $x1) / $columns }]
    set height [expr { ($y2 - $y1) / $rows }]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set bx1 [expr { $x1 + $column * $width }]
        set by1 [expr { $y1 + $row * $height }]
        set bx2 [expr { $bx1 + $width }]
        set by2 [expr { $by1 + $height }]
        set covered 0
        foreach area $occupied {
          lassign $area ax1 ay1 ax2 ay2
          set covered [expr { $covered + max(0, min($bx2, $ax2) - max($bx1, $ax1)) * max(0, min($by2, $ay2) - max($by1, $ay1)) }]
        }
        if { $covered > 0.5 * $width * $height } {
          continue
        }
        set bx [expr { ($bx1 + $bx2) / 2 }]
        set by [expr { ($by1 + $by2) / 2 }]
        set nearest -1
        set distance 1e9
        set index 0
        foreach entry $movable {
          lassign $entry inst cx cy
          if { $cx >= $bx1 && $cx < $bx2 && $cy >= $by1 && $cy < $by2 } {
            set nearest -1
            break
          }
          set d [expr { hypot($cx - $bx, $cy - $by) }]
          if { $d < $distance && ![dict exists $moved [$inst getName]] } {
            set distance $d
            set nearest $index
          }
          incr index
        }
        if { $nearest >= 0 } {
          set inst [lindex $movable $nearest 0]
          set master [$inst getMaster]
          $inst setLocation [expr { [ord::microns_to_dbu $bx] - [$master getWidth] / 2 }] \
            [expr { [ord::microns_to_dbu $by] - [$master getHeight] / 2 }]
          lset movable $nearest [list $inst $bx $by]
          dict set moved [$inst getName] 1
          puts [format "empty bin at (%.1f, %.1f) um takes %s from %.1f um away" $bx1 $by1 [$inst getName] $distance]
          incr filled
        }
      }
    }
  }
  if { $filled == 0 } {
    break
  }
}
puts "spine bins filled after global placement: [dict size $moved]"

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
