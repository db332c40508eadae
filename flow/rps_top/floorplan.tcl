read_db $::env(TOP_BUILD)/synth.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {values} {
  lmap value $values { ord::microns_to_dbu $value }
}

proc box_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# slice outline
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
foreach name $slice_names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "slice instance $name is missing"
  }
  if { [[$inst getMaster] getType] != "BLOCK" } {
    error "$name is not a hardened block"
  }
}
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# die
# The vertical arm must take the 25 um keep-out 6 um from its west side, so
# 32 um leaves 1 um on its east side. The hub height follows from the 2:1 outline.
set arm_width 32.0
set margin 4.0
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set die_width [expr { ceil((2 * $slice_width + $arm_width + 2 * $margin) / $site_width) * $site_width }]
set die_height [expr { 2 * $die_width }]
puts [format "slice %.3f x %.3f, die %.3f x %.3f" $slice_width $slice_height $die_width $die_height]

# rows start one row in, so that the outer rails lie inside the die
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_height $die_width [expr { $die_height - $row_height }]" -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# slices, interface edges towards the spine
set slice_left $margin
set slice_right [expr { $die_width - $margin - $slice_width }]
set slice_bottom $margin
set slice_top [expr { $die_height - $margin - $slice_height }]
place_macro -macro_name u_slice0 -location "$slice_left $slice_top" -orientation R0
place_macro -macro_name u_slice1 -location "$slice_right $slice_top" -orientation MY
place_macro -macro_name u_slice2 -location "$slice_left $slice_bottom" -orientation MX
place_macro -macro_name u_slice3 -location "$slice_right $slice_bottom" -orientation R180

# spine, from the slices as placed
set boxes [lmap name $slice_names { box_um [$block findInst $name] }]
set arm_west [expr { max([lindex $boxes 0 2], [lindex $boxes 2 2]) }]
set arm_east [expr { min([lindex $boxes 1 0], [lindex $boxes 3 0]) }]
set hub_south [expr { max([lindex $boxes 2 3], [lindex $boxes 3 3]) }]
set hub_north [expr { min([lindex $boxes 0 1], [lindex $boxes 1 1]) }]
puts [format "arms x %.3f to %.3f, hub y %.3f to %.3f" $arm_west $arm_east $hub_south $hub_north]

# sensor keep-out: no cells, no routing below M5
set keepout [list [expr { $arm_west + 6 }] [expr { $hub_north + 4 }] \
  [expr { $arm_west + 31 }] [expr { $hub_north + 29 }]]
if { [lindex $keepout 2] > $arm_east } {
  error "the keep-out does not fit the north arm"
}
odb::dbBlockage_create $block {*}[dbu $keepout]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[dbu $keepout]
}

# credit banks, pins towards the hub centre
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] != 4 } {
  error "expected four fakeram7_256x32 credit banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
# the outer banks' pins face a channel of their own for cache and hold buffers;
# at 12 um the router's first pass left 2,435 markers per 1000 um2 in front of
# the east one (r08)
set bank_channel 20.0
set bank_y [expr { ($hub_south + $hub_north - $bank_height) / 2 }]
set bank_x [list \
  [expr { $arm_west - 2 * $bank_width - $bank_channel }] \
  [expr { $arm_west - $bank_width }] \
  $arm_east \
  [expr { $arm_east + $bank_width + $bank_channel }]]
foreach name $banks x $bank_x orient {MY MY R0 R0} {
  place_macro -macro_name $name -location "$x $bank_y" -orientation $orient
}

# rows stop at a box, so that no tap, endcap or rail lands inside it
proc cut_rows {box} {
  global block
  lassign [dbu $box] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2 || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set west_sites [expr { max(0, ($x1 - $x) / $spacing) }]
    set east_x [expr { $x + max(0, ($x2 - $x + $spacing - 1) / $spacing) * $spacing }]
    set east_sites [expr { $count - ($east_x - $x) / $spacing }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

cut_rows $keepout

# The edge margins beside the slices are plain channels. Without rows there,
# repair buffers cannot land in them, where a net to the spine could only
# leave by crossing the slice, which blocks M1 to M6.
foreach name $slice_names {
  lassign [box_um [$block findInst $name]] x1 y1 x2 y2
  if { $x2 <= $arm_west } {
    set outer_x [list 0 $x1]
    set span_x [list 0 $x2]
  } else {
    set outer_x [list $x2 $die_width]
    set span_x [list $x1 $die_width]
  }
  if { $y1 >= $hub_north } {
    set outer_y [list $y2 $die_height]
  } else {
    set outer_y [list 0 $y1]
  }
  cut_rows [list [lindex $outer_x 0] $y1 [lindex $outer_x 1] $y2]
  cut_rows [list [lindex $span_x 0] [lindex $outer_y 0] [lindex $span_x 1] [lindex $outer_y 1]]
}

# taps and macro halos
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# unit regions
# A cell's unit is the top-level instance that holds it, named by leaf and
# index wherever the index sits: u_skid2, u_skid[2] or g_skid[2].u_skid.
proc unit_name {inst_name} {
  if { ![regexp {^(.+?)/} $inst_name -> path] } {
    return ""
  }
  set path [string map {\\ ""} $path]
  set leaf [lindex [split $path .] end]
  set index ""
  regexp {\[([0-9]+)\]} $path -> index
  regsub {\[[0-9]+\]$} $leaf "" leaf
  if { $index == "" } {
    regexp {^(.*?)([0-9]+)$} $leaf -> leaf index
  }
  return $leaf$index
}

set units {}
foreach inst [$block getInsts] {
  set unit [unit_name [$inst getName]]
  if { $unit != "" && [[$inst getMaster] getType] == "CORE" } {
    dict lappend units $unit $inst
  }
}

proc unit_area {patterns} {
  global units
  set area 0
  foreach pattern $patterns {
    foreach unit [dict keys $units $pattern] {
      foreach inst [dict get $units $unit] {
        set master [$inst getMaster]
        set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
      }
    }
  }
  return $area
}

# each pattern must match a unit; the optional ones may match none
proc fence {name boxes patterns {optional {}}} {
  global block units fenced
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[dbu $box]
  }
  set group [odb::dbGroup_create $region $name]
  foreach pattern [concat $patterns $optional] {
    set matched [dict keys $units $pattern]
    if { $matched == {} && $pattern ni $optional } {
      error "no unit matches $pattern for region $name"
    }
    foreach unit $matched {
      if { [dict exists $fenced $unit] } {
        error "unit $unit matches both [dict get $fenced $unit] and $name"
      }
      dict set fenced $unit $name
      foreach inst [dict get $units $unit] {
        $group addInst $inst
      }
    }
  }
  set capacity 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set capacity [expr { $capacity + ($x2 - $x1) * ($y2 - $y1) }]
  }
  set area [unit_area [concat $patterns $optional]]
  puts [format "region %-14s %6d cells %7.1f um2 in %7.1f um2, load %.2f" \
    $name [llength [$group getInsts]] $area $capacity [expr { $area / $capacity }]]
}

# Every unit is fenced to its part of the spine, and placement fills each
# fence, so no stretch of an arm is left without cells. The edge margins and
# a strip between fences stay free for port buffers and for cells of no unit.
set gap 2.0
set fenced {}
set bank_west [expr { [lindex $bank_x 0] - $halo }]
set bank_east [expr { [lindex $bank_x 3] + $bank_width + $halo }]
set bank_area [expr { 4 * ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo) }]
set hub_west $margin
set hub_east [expr { $die_width - $margin }]
set hub_height [expr { $hub_north - $hub_south }]

# hub: descriptor input, credit banks and caches, merge, from west to east
set desc_area [unit_area {u_desc*}]
set credit_area [unit_area {u_credit* u_cpl*}]
set merge_area [unit_area {u_merge*}]
set hub_load [expr { ($desc_area + $credit_area + $merge_area) / \
  (($hub_east - $hub_west - 2 * $gap) * $hub_height - $bank_area) }]
set desc_east [expr { min($hub_west + $desc_area / $hub_load / $hub_height, $bank_west - $gap) }]
set merge_west [expr { max($hub_east - $merge_area / $hub_load / $hub_height, $bank_east + $gap) }]
fence desc_in [list [list $hub_west $hub_south $desc_east $hub_north]] {u_desc*}
fence credit [list [list [expr { $desc_east + $gap }] $hub_south [expr { $merge_west - $gap }] $hub_north]] \
  {u_credit*} {u_cpl*}
fence merge [list [list $merge_west $hub_south $hub_east $hub_north]] {u_merge*}

# north arm: skid buffers of the north slices, around the keep-out
fence north_arm [list \
  [list $arm_west [expr { [lindex $keepout 3] + $gap }] $arm_east [expr { $die_height - $margin }]] \
  [list $arm_west [expr { $hub_north + $gap }] [expr { [lindex $keepout 0] - $gap }] [lindex $keepout 3]]] \
  {u_skid0 u_skid1}

# south arm: skid buffers of the south slices at the hub, AHB-Lite and
# configuration at the AHB pins, sharing the arm's length by cell area
set skid_area [unit_area {u_skid2 u_skid3}]
set config_area [unit_area {u_ahb* u_cfg*}]
set south_length [expr { $hub_south - $gap - $margin }]
set split [expr { $margin + $south_length * $config_area / ($config_area + $skid_area) }]
fence south_arm [list [list $arm_west [expr { $split + $gap / 2 }] $arm_east [expr { $hub_south - $gap }]]] \
  {u_skid2 u_skid3}
fence configuration [list [list $arm_west $margin $arm_east [expr { $split - $gap / 2 }]]] {u_ahb* u_cfg*}

dict for {unit insts} $units {
  if { ![dict exists $fenced $unit] } {
    puts "unit $unit ([llength $insts] cells) belongs to no region"
  }
}

write_db $::env(TOP_BUILD)/floorplan.odb
