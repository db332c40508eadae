source [file join [file dirname [info script]] setup.tcl]

# views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design rps_slice

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap_down {value step} {
  format %.3f [expr {floor($value / $step + 1e-6) * $step}]
}

# cell and macro area, each plain flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core is w x 2w at 52% utilization, with w a multiple of 0.54 um (ten
# sites, four rows). The die adds 1.08 um at the sides and 2.16 um at the ends,
# so it stays 2:1 and the core corner lies on the common grid of rows and M4
# tracks. w is rounded down, because one step up adds about 195 um2 of die and
# can pass the outline's limit of 16,300 um2. The utilization then lies up to
# 1.2 points above 52%, and the floorplan check holds it to 0.5.
set core_area [expr {($cell_area + $macro_area) / 0.52}]
set width [expr {floor(sqrt($core_area / 2) / 0.54) * 0.54}]
set core_lx 1.08
set core_ly 2.16
set core_ux [format %.3f [expr {$core_lx + $width}]]
set core_uy [format %.3f [expr {$core_ly + 2 * $width}]]
set die_ux [format %.3f [expr {$core_ux + 1.08}]]
set die_uy [format %.3f [expr {$core_uy + 2.16}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width [expr {2 * $width}] \
  [expr {100 * ($cell_area + $macro_area) / ($width * 2 * $width)}]]

# macros
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort $found
}

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts "placed $name ([[$inst getMaster] getName]) $orientation at [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
}

proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

set contexts [instances_of fakeram_256x128]
set slot_heads [instances_of fakeregfile_128x64]
set flows [instances_of fakeram7_256x32]
if {[llength $contexts] != 2 || [llength $slot_heads] != 1 || [llength $flows] != 1} {
  error "floorplan expects 2 fakeram_256x128, 1 fakeregfile_128x64 and 1 fakeram7_256x32"
}

# Macro corners go on a 2.16 um grid in y, where rows (0.27) and M4 tracks
# (0.048) meet, so every macro pin lies on an M4 track. The pins of every macro
# are on its left edge, so MY on the west edge and R0 on the east edge turn
# them to the channel.
lassign [size_of fakeram_256x128] context_w context_h
lassign [size_of fakeregfile_128x64] slot_w slot_h
lassign [size_of fakeram7_256x32] flow_w flow_h
set context_y [snap_down [expr {$core_uy - $context_h}] 2.16]
set east_x [snap_down [expr {$core_ux - $context_w}] 0.054]
place_at [lindex $contexts 0] $core_lx $context_y MY
place_at [lindex $contexts 1] $east_x $context_y R0

set flow_y [snap_down [expr {$context_y - 2.16 - $flow_h}] 2.16]
place_at [lindex $flows 0] $core_lx $flow_y MY

set slot_y [snap_down [expr {$context_y - 2.16 - $slot_h}] 2.16]
place_at [lindex $slot_heads 0] [snap_down [expr {$core_ux - $slot_w}] 0.054] $slot_y R0

# spare-cell region
# The later change sits on the context read data, within 15 um of these pins.
# A soft blockage 4 um wide beside the read data pins of each context macro
# keeps global placement out, which leaves the strips free for the change and
# eases pin access. The legalizer and later repairs may still use them.
foreach name $contexts {
  set inst [$block findInst $name]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set low [expr {min($low, [[$iterm getBBox] yMin])}]
    set high [expr {max($high, [[$iterm getBBox] yMax])}]
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set near [expr {[$box xMax] + 2 * $dbu}]
    set far [expr {$near + 4 * $dbu}]
  } else {
    set far [expr {[$box xMin] - 2 * $dbu}]
    set near [expr {$far - 4 * $dbu}]
  }
  set spare [odb::dbBlockage_create $block [expr {min($near, $far)}] $low [expr {max($near, $far)}] $high]
  $spare setSoft
  puts [format "spare strip %.2f %.2f %.2f %.2f" [microns [[$spare getBBox] xMin]] \
    [microns [[$spare getBBox] yMin]] [microns [[$spare getBBox] xMax]] [microns [[$spare getBBox] yMax]]]
}

# pins
# Ports are found by prefix and every one needs a side, so a new port stops the
# floorplan until it is given one.
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set clock_x [format %.3f [expr {$die_ux - 3.0}]]
place_pin -pin_name pkt_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.084} -force_to_die_boundary

set south [list [ports_like desc_*] [ports_like {rst_n test_mode scan_*}] [ports_like cfg_*]]
set east [ports_like get_*]
set planned [concat {*}$south $east pkt_clk]
foreach name [ports_like *] {
  if {$name ni $planned} {
    error "port $name has no place in the pin plan"
  }
}

set total [llength [concat {*}$south]]
set start 2.0
set span [expr {$clock_x - 4.0 - $start}]
foreach group $south {
  set end [expr {$start + $span * [llength $group] / $total}]
  set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $start $end]
  set start $end
}
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {$core_ly + 4.0}] [expr {$slot_y - 2.0}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

set_routing_layers -signal M2-M6 -clock M2-M6

write_db $build/floorplan.odb
