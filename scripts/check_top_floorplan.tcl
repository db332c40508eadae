# usage: TOP_ODB=build/rps_top/place.odb openroad -exit scripts/check_top_floorplan.tcl

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {ok item detail} {
  global failures
  if { !$ok } {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc near {a b} {
  expr { abs($a - $b) <= 0.01 }
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr { max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1)) }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline
set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr { $die_x2 - $die_x1 }]
set die_height [expr { $die_y2 - $die_y1 }]
result [near $die_height [expr { 2 * $die_width }]] outline \
  [format "%.3f x %.3f um" $die_width $die_height]

# slices: orientation, quadrant, and every signal pin on an edge facing the spine
set plan {
  u_slice0 R0   west north {east south}
  u_slice1 MY   east north {west south}
  u_slice2 MX   west south {east north}
  u_slice3 R180 east south {west north}
}
set slice_boxes {}
foreach {name orient side end faces} $plan {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    result 0 "slice $name" "missing"
    continue
  }
  set box [box_um [$inst getBBox]]
  dict set slice_boxes $name $box
  lassign $box x1 y1 x2 y2
  set centre_x [expr { ($x1 + $x2) / 2 }]
  set centre_y [expr { ($y1 + $y2) / 2 }]
  set in_quadrant [expr { ($side == "west") == ($centre_x < $die_width / 2) && \
    ($end == "south") == ($centre_y < $die_height / 2) }]
  result [expr { [$inst getOrient] == $orient && $in_quadrant }] "slice $name" \
    "[$inst getOrient] at [format %.1f,%.1f $x1 $y1] ($end$side quadrant wanted, $orient)"

  set edges {}
  set off_edge {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    set edge ""
    if { [near $px1 $x1] } { set edge west }
    if { [near $px2 $x2] } { set edge east }
    if { [near $py1 $y1] } { set edge south }
    if { [near $py2 $y2] } { set edge north }
    if { $edge ni $faces } {
      lappend off_edge [[$iterm getMTerm] getName]
    } elseif { $edge ni $edges } {
      lappend edges $edge
    }
  }
  result [expr { [llength $off_edge] == 0 }] "slice $name pins" \
    "on [join [lsort $edges] {, }] (spine: [join $faces {, }]); [llength $off_edge] elsewhere [lrange $off_edge 0 4]"
}
if { [dict size $slice_boxes] != 4 } {
  puts "FAIL: slices missing, spine not derived"
  exit 1
}

# spine
set arm_west [expr { max([lindex [dict get $slice_boxes u_slice0] 2], [lindex [dict get $slice_boxes u_slice2] 2]) }]
set arm_east [expr { min([lindex [dict get $slice_boxes u_slice1] 0], [lindex [dict get $slice_boxes u_slice3] 0]) }]
set hub_south [expr { max([lindex [dict get $slice_boxes u_slice2] 3], [lindex [dict get $slice_boxes u_slice3] 3]) }]
set hub_north [expr { min([lindex [dict get $slice_boxes u_slice0] 1], [lindex [dict get $slice_boxes u_slice1] 1]) }]
puts [format "     spine: vertical arm %.3f um wide, hub %.3f um high" \
  [expr { $arm_east - $arm_west }] [expr { $hub_north - $hub_south }]]

# edge margins are plain channels
set margins {}
foreach {name box} $slice_boxes {
  lassign $box x1 y1 x2 y2
  if { $x2 <= $arm_west } { lappend margins [expr { $x1 - $die_x1 }] } else { lappend margins [expr { $die_x2 - $x2 }] }
  if { $y1 >= $hub_north } { lappend margins [expr { $die_y2 - $y2 }] } else { lappend margins [expr { $y1 - $die_y1 }] }
}
set widest [tcl::mathfunc::max {*}$margins]
result [expr { $widest <= 12.0 }] "edge margins" [format "widest %.3f um (at most 12)" $widest]

# sensor keep-out
set keepout [list [expr { $arm_west + 6 }] [expr { $hub_north + 4 }] [expr { $arm_west + 31 }] [expr { $hub_north + 29 }]]
set found 0
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if { ![$blockage isSoft] && [overlap $box $keepout] > 0 } {
    set found 1
    set exact [expr { [near [lindex $box 0] [lindex $keepout 0]] && [near [lindex $box 1] [lindex $keepout 1]] && \
      [near [lindex $box 2] [lindex $keepout 2]] && [near [lindex $box 3] [lindex $keepout 3]] }]
    result $exact "keep-out placement" [format "blockage %.3f %.3f %.3f %.3f (wanted %.3f %.3f %.3f %.3f)" \
      {*}$box {*}$keepout]
  }
}
if { !$found } {
  result 0 "keep-out placement" "no hard placement blockage at [format {%.3f %.3f} {*}[lrange $keepout 0 1]]"
}

set inside {}
foreach inst [$block getInsts] {
  if { [overlap [box_um [$inst getBBox]] $keepout] > 0 } {
    lappend inside [$inst getName]
  }
}
result [expr { [llength $inside] == 0 }] "keep-out cells" "[llength $inside] instances inside [lrange $inside 0 4]"

set keepout_area [expr { 25.0 * 25.0 }]
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == $layer } {
      set covered [expr { $covered + [overlap [box_um $box] $keepout] }]
    }
  }
  result [expr { $covered >= $keepout_area - 0.01 }] "keep-out routing $layer" \
    [format "obstruction covers %.1f of %.1f um2" $covered $keepout_area]
}

# no supply shape or via below M5 in the keep-out
set below {M1 M2 M3 M4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if { $layer in $below && [overlap [box_um $box] $keepout] > 0 } {
          incr shapes
        }
      }
    }
  }
}
result [expr { $shapes == 0 }] "keep-out supply wires" "$shapes shapes below M5 inside"

# routed signal wires and vias below M5 in the keep-out, read from each
# net's wire path by path; a via counts by its bottom layer
set keepout_dbu [lmap value $keepout { ord::microns_to_dbu $value }]
lassign $keepout_dbu kx1 ky1 kx2 ky2
proc inside_keepout {x1 y1 x2 y2} {
  global kx1 ky1 kx2 ky2
  expr { max($x1, $x2) > $kx1 && min($x1, $x2) < $kx2 && max($y1, $y2) > $ky1 && min($y1, $y2) < $ky2 }
}
proc low_layer {layer} {
  expr { $layer != "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 5 }
}
set routed 0
set intruders {}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr routed
  $decoder begin $wire
  set layer NULL
  set previous {}
  set hit 0
  while { !$hit } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
      set previous {}
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      lassign [$decoder getPoint] x y
      set start [expr { [llength $previous] ? $previous : [list $x $y] }]
      if { [low_layer $layer] && [inside_keepout {*}$start $x $y] } {
        set hit 1
      }
      set previous [list $x $y]
    } elseif { $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      if { [llength $previous] && [low_layer [$via getBottomLayer]] && [inside_keepout {*}$previous {*}$previous] } {
        set hit 1
      }
      set layer [$decoder getLayer]
    } elseif { $op == $odb::dbWireDecoder_RECT && [llength $previous] } {
      # getRect has no usable Tcl binding, so a patch is tested at the point
      # it hangs from, which it overlaps
      if { [low_layer $layer] && [inside_keepout {*}$previous {*}$previous] } {
        set hit 1
      }
    }
  }
  if { $hit } {
    lappend intruders [$net getName]
  }
}
if { $routed > 0 } {
  result [expr { [llength $intruders] == 0 }] "keep-out signal wires" \
    "[llength $intruders] of $routed routed nets below M5 inside [lrange $intruders 0 4]"
}

# arms, between the slices' outer edges, sampled in bins of at most 12 um:
# each bin not taken by a macro or the keep-out must hold a logic cell
set slice_west [expr { min([lindex [dict get $slice_boxes u_slice0] 0], [lindex [dict get $slice_boxes u_slice2] 0]) }]
set slice_east [expr { max([lindex [dict get $slice_boxes u_slice1] 2], [lindex [dict get $slice_boxes u_slice3] 2]) }]
set slice_south [expr { min([lindex [dict get $slice_boxes u_slice2] 1], [lindex [dict get $slice_boxes u_slice3] 1]) }]
set slice_north [expr { max([lindex [dict get $slice_boxes u_slice0] 3], [lindex [dict get $slice_boxes u_slice1] 3]) }]
set bin_limit 12.0
set arms [list \
  hub [list $slice_west $hub_south $slice_east $hub_north] \
  north_arm [list $arm_west $hub_north $arm_east $slice_north] \
  south_arm [list $arm_west $slice_south $arm_east $hub_south]]
set blocked [list $keepout]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend blocked [list [expr { $x1 - 2 }] [expr { $y1 - 2 }] [expr { $x2 + 2 }] [expr { $y2 + 2 }]]
  }
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![string match TAPCELL* [$master getName]] \
    && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]] } {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend logic [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  }
}
foreach {arm box} $arms {
  lassign $box x1 y1 x2 y2
  set columns [expr { int(ceil(($x2 - $x1) / $bin_limit)) }]
  set rows [expr { int(ceil(($y2 - $y1) / $bin_limit)) }]
  set bin_width [expr { ($x2 - $x1) / $columns }]
  set bin_height [expr { ($y2 - $y1) / $rows }]
  set counts {}
  for {set i 0} {$i < $columns * $rows} {incr i} {
    lappend counts 0
  }
  foreach point $logic {
    lassign $point x y
    if { $x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2 } {
      continue
    }
    set index [expr { int(($y - $y1) / $bin_height) * $columns + int(($x - $x1) / $bin_width) }]
    lset counts $index [expr { [lindex $counts $index] + 1 }]
  }
  set sampled 0
  set empty {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set bin [list [expr { $x1 + $column * $bin_width }] [expr { $y1 + $row * $bin_height }] \
        [expr { $x1 + ($column + 1) * $bin_width }] [expr { $y1 + ($row + 1) * $bin_height }]]
      set taken 0
      foreach area $blocked {
        set taken [expr { $taken + [overlap $bin $area] }]
      }
      if { $taken > 0.5 * $bin_width * $bin_height } {
        continue
      }
      incr sampled
      if { [lindex $counts [expr { $row * $columns + $column }]] == 0 } {
        lappend empty [format "(%.0f,%.0f)" {*}[lrange $bin 0 1]]
      }
    }
  }
  result [expr { $sampled > 0 && [llength $empty] == 0 }] "cells along $arm" \
    [format "%d of %d bins of %.1f x %.1f um empty %s" [llength $empty] $sampled $bin_width $bin_height \
    [lrange $empty 0 5]]
}

# pin sides
set sides [list \
  {desc_* cpl_* pkt_clk pkt_rst_n} west [list $hub_south $hub_north] \
  {get_*} east [list $hub_south $hub_north] \
  {h* fab_clk fab_rst_n} south [list $arm_west $arm_east] \
  {scan_* test_mode} spine_end {}]
set unplaced {}
set misplaced {}
set ungrouped {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    lappend unplaced $name
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x1 y1 x2 y2
  set edge ""
  if { [near $x1 $die_x1] } { set edge west }
  if { [near $x2 $die_x2] } { set edge east }
  if { [near $y1 $die_y1] } { set edge south }
  if { [near $y2 $die_y2] } { set edge north }
  set along [expr { $edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2 }]
  set group ""
  foreach {patterns side span} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $group == "" } {
        set group $side
        set range $span
      }
    }
  }
  if { $group == "" } {
    lappend ungrouped $name
    continue
  }
  dict incr counts $group
  if { $group == "spine_end" } {
    set ok [expr { ($edge in {west east} && $along >= $hub_south && $along <= $hub_north) || \
      ($edge in {south north} && $along >= $arm_west && $along <= $arm_east) }]
  } else {
    set ok [expr { $edge == $group && $along >= [lindex $range 0] && $along <= [lindex $range 1] }]
  }
  if { !$ok } {
    lappend misplaced "$name:$edge"
  }
}
result [expr { [llength $unplaced] == 0 }] "pins placed" "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr { [llength $ungrouped] == 0 }] "pins grouped" "[llength $ungrouped] in no group [lrange $ungrouped 0 4]"
foreach {patterns side span} $sides {
  if { ![dict exists $counts $side] } {
    result 0 "pins $side" "no port matches [join $patterns { }]"
  }
}
result [expr { [llength $misplaced] == 0 }] "pin sides" \
  "[join [lmap {side count} $counts { format %s=%d $side $count }] { }]; [llength $misplaced] off side [lrange $misplaced 0 4]"

# routing layers
set top [$tech findLayer M7]
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
result [expr { $max_layer == [$top getRoutingLevel] && $min_layer >= 1 }] "routing layers" \
  "signals on routing levels $min_layer to $max_layer (M7 is [$top getRoutingLevel])"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] ni {POWER GROUND} && $level > [$top getRoutingLevel] } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr { [llength $high_pins] == 0 }] "pin layers" "[llength $high_pins] signal pins above M7"

if { $failures > 0 } {
  puts "check_top_floorplan: $failures FAILED"
  exit 1
}
puts "check_top_floorplan: all passed"
