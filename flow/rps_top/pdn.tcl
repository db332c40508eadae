read_db $::env(TOP_BUILD)/floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# micro-bumps: each rail on a 50 um grid, VSS offset by 25 um from VDD
set bump_pitch 50.0
set bump_offset {VDD 25.0 VSS 50.0}

# Feed points for sign-off (power.sources): the points of each bump's M9
# strap under its 16 um pad, since one point per bump overstates the drop.
proc bump_sources {net die_width die_height pitch offset {pad 16.0} {step 4.0}} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points {}
  for {set x $offset} {$x < $die_width} {set x [expr { $x + $pitch }]} {
    for {set y $offset} {$y < $die_height} {set y [expr { $y + $pitch }]} {
      set found 0
      for {set dy [expr { -$pad / 2 }]} {$dy <= $pad / 2} {set dy [expr { $dy + $step }]} {
        set point_x [ord::microns_to_dbu $x]
        set point_y [ord::microns_to_dbu [expr { $y + $dy }]]
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if { $point_x >= $x1 && $point_x <= $x2 && $point_y >= $y1 && $point_y <= $y2 } {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr { $y + $dy }]]
            incr found
            break
          }
        }
      }
      if { $found == 0 } {
        error "the $net bump at $x $y lies on no M9 strap of its net"
      }
    }
  }
  return "sources.$net = \[[join $points {, }]\]"
}

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, spine straps and the die-wide M7 to M9 mesh
# The deck caps M8 and M9 at 2 um, so the mesh is made dense rather than wide:
# each rail has a strap every 10 um on both layers, centred on its bumps, and
# M7 carries a slice's current at most 5 um to its rail's M8.
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_spacing [expr { $mesh_pitch / 2 - $mesh_width }]
set mesh_offset [expr { [dict get $bump_offset VDD] - $mesh_width / 2 }]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr { fmod($mesh_offset - $core_y, $mesh_pitch) }] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr { fmod($mesh_offset - $core_x, $mesh_pitch) }] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays on V6 and V8 break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: the M7 straps land on their M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rps_slice -grid_over_pg_pins
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# credit banks: M4 pins reached from the M5 straps
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M4 M5}

# The spine's M5 and M6 straps must stop at the slices whatever their abstract
# obstructs, so both layers are blocked over the slices while the grid is built.
set slice_blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rps_slice" } {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend slice_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
pdngen
foreach obstruction $slice_blocks {
  odb::dbObstruction_destroy $obstruction
}

# pdngen makes a pin of every strap that meets the die edge; the block is fed
# at its bumps alone, so only the M9 pins stay
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M9" } {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

file mkdir $::env(TOP_BUILD)/reports
set sources [open $::env(TOP_BUILD)/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set line [bump_sources $net $die_width $die_height $bump_pitch [dict get $bump_offset $net]]
  puts $line
  puts $sources $line
}
close $sources

write_db $::env(TOP_BUILD)/pdn.odb
