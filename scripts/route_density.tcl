# usage: ODB=... CSV=... [BIN=10] [INSTANCES=...] [MACRO_PINS=...] [CLOCK_NETS=...] openroad -no_init -exit scripts/route_density.tcl
foreach name {ODB CSV} {
  if {![info exists ::env($name)]} {
    error "route_density: $name is not set"
  }
}
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin_um [expr {[info exists ::env(BIN)] ? double($::env(BIN)) : 10.0}]
set bin [expr {round($bin_um * $dbu)}]
if {$bin <= 0} {
  error "route_density: bin size $bin_um um"
}

set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set columns [expr {int(ceil(double([$die xMax] - $x0) / $bin))}]
set rows [expr {int(ceil(double([$die yMax] - $y0) / $bin))}]

proc bin_of {x y} {
  global x0 y0 bin columns rows
  set i [expr {min($columns - 1, max(0, ($x - $x0) / $bin))}]
  set j [expr {min($rows - 1, max(0, ($y - $y0) / $bin))}]
  return "$i,$j"
}

proc add {key amount} {
  global values
  dict set values $key [expr {[value $key] + $amount}]
}

proc value {key {default 0}} {
  global values
  expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

# Area of a box is spread over the bins it overlaps, in um2.
proc spread {key xa ya xb yb {sign 1}} {
  global x0 y0 bin columns rows dbu
  set ia [expr {max(0, ($xa - $x0) / $bin)}]
  set ib [expr {min($columns - 1, ($xb - 1 - $x0) / $bin)}]
  set ja [expr {max(0, ($ya - $y0) / $bin)}]
  set jb [expr {min($rows - 1, ($yb - 1 - $y0) / $bin)}]
  for {set i $ia} {$i <= $ib} {incr i} {
    set left [expr {max($xa, $x0 + $i * $bin)}]
    set right [expr {min($xb, $x0 + ($i + 1) * $bin)}]
    for {set j $ja} {$j <= $jb} {incr j} {
      set bottom [expr {max($ya, $y0 + $j * $bin)}]
      set top [expr {min($yb, $y0 + ($j + 1) * $bin)}]
      if {$right > $left && $top > $bottom} {
        add "$i,$j,$key" [expr {$sign * double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
      }
    }
  }
}

set values [dict create]

# free site area
# Rows can run under macros and hard blockages, so those are taken off again
# row by row.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread site [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  foreach obstacle $obstacles {
    set xa [expr {max([$box xMin], [$obstacle xMin])}]
    set xb [expr {min([$box xMax], [$obstacle xMax])}]
    set ya [expr {max([$box yMin], [$obstacle yMin])}]
    set yb [expr {min([$box yMax], [$obstacle yMax])}]
    if {$xb > $xa && $yb > $ya} {
      spread site $xa $ya $xb $yb -1
    }
  }
}

# cells and pins
set listing ""
if {[info exists ::env(INSTANCES)]} {
  set listing [open $::env(INSTANCES) w]
  puts $listing "name\tmaster\ttype\tx0\ty0\tx1\ty1"
}
set pin_listing ""
if {[info exists ::env(MACRO_PINS)]} {
  set pin_listing [open $::env(MACRO_PINS) w]
  puts $pin_listing "instance\tpin\tlayer\tx0\ty0\tx1\ty1"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {$listing ne ""} {
    puts $listing [join [list [$inst getName] [$master getName] $type \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set block_cell [$inst isBlock]
  if {!$block_cell && ([string match FILLER* [$master getName]] || [string match DECAP* [$master getName]])} {
    continue
  }
  if {!$block_cell} {
    set key [expr {$type eq "CORE_WELLTAP" ? "tap" : "cell"}]
    spread $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    add "[bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]],cells" 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set key [expr {$block_cell ? "macro_pins" : "cell_pins"}]
    if {$block_cell && $pin_listing ne ""} {
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      puts $pin_listing [join [list [$inst getName] [[$iterm getMTerm] getName] $layer \
        [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}] \
        [expr {double([$pin xMax]) / $dbu}] [expr {double([$pin yMax]) / $dbu}]] \t]
    }
    add "[bin_of [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]],$key" 1
  }
}
foreach channel [list $listing $pin_listing] {
  if {$channel ne ""} {
    close $channel
  }
}

if {[info exists ::env(CLOCK_NETS)]} {
  set channel [open $::env(CLOCK_NETS) w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel
}

# global route usage
# The gcell grid keeps the last global route's usage and capacity per layer.
# Capacity is the full track count, and usage includes the tracks that the
# layer adjustment holds back and those under macros, so an empty gcell on the
# slice's M2 (adjustment 0.5) reads a load of 0.5.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "route_density: $::env(ODB) has no gcell grid (no global route saved)"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set routed 0
for {set gx 0} {$gx < [llength $grid_x] - 1} {incr gx} {
  set cx [expr {([lindex $grid_x $gx] + [lindex $grid_x [expr {$gx + 1}]]) / 2}]
  for {set gy 0} {$gy < [llength $grid_y] - 1} {incr gy} {
    set cy [expr {([lindex $grid_y $gy] + [lindex $grid_y [expr {$gy + 1}]]) / 2}]
    set key [bin_of $cx $cy]
    foreach layer $layers {
      set name [$layer getName]
      set capacity [$grid getCapacity $layer $gx $gy]
      set usage [$grid getUsage $layer $gx $gy]
      set routed [expr {$routed + $usage}]
      add "$key,${name}_capacity" $capacity
      add "$key,${name}_usage" $usage
      if {$usage > $capacity} {
        add "$key,${name}_overflow" 1
      }
      if {$capacity > 0 && $usage >= $capacity} {
        add "$key,${name}_full" 1
      }
      add "$key,${name}_gcells" 1
      if {$capacity > 0} {
        set ratio [expr {double($usage) / $capacity}]
        if {![dict exists $values "$key,${name}_peak"] || $ratio > [dict get $values "$key,${name}_peak"]} {
          dict set values "$key,${name}_peak" $ratio
        }
      }
    }
  }
}
if {$routed == 0} {
  error "route_density: the gcell grid of $::env(ODB) holds no usage"
}

# table
set out [open $::env(CSV) w]
set header {x0 y0 x1 y1 site_area cell_area tap_area density cells cell_pins macro_pins pin_density}
foreach layer $layers {
  set name [$layer getName]
  lappend header ${name}_usage ${name}_capacity ${name}_load ${name}_peak ${name}_full ${name}_overflow
}
puts $out [join $header ,]
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set xa [expr {double($x0 + $i * $bin) / $dbu}]
    set ya [expr {double($y0 + $j * $bin) / $dbu}]
    set xb [expr {double(min([$die xMax], $x0 + ($i + 1) * $bin)) / $dbu}]
    set yb [expr {double(min([$die yMax], $y0 + ($j + 1) * $bin)) / $dbu}]
    set site [value "$i,$j,site"]
    set cell [value "$i,$j,cell"]
    set tap [value "$i,$j,tap"]
    # density is left out of bins with under a tenth of their area in sites, where a
    # row-end tap alone reads as a dense bin
    set density [expr {$site >= 0.1 * ($xb - $xa) * ($yb - $ya) ? ($cell + $tap) / $site : ""}]
    set pins [expr {[value "$i,$j,cell_pins"] + [value "$i,$j,macro_pins"]}]
    set line [list $xa $ya $xb $yb [format %.3f $site] [format %.3f $cell] [format %.3f $tap] \
      [expr {$density eq "" ? "" : [format %.4f $density]}] [value "$i,$j,cells"] \
      [value "$i,$j,cell_pins"] [value "$i,$j,macro_pins"] [format %.4f [expr {$pins / (($xb - $xa) * ($yb - $ya))}]]]
    foreach layer $layers {
      set name [$layer getName]
      set capacity [value "$i,$j,${name}_capacity"]
      set usage [value "$i,$j,${name}_usage"]
      lappend line [format %.0f $usage] [format %.0f $capacity] \
        [expr {$capacity > 0 ? [format %.4f [expr {double($usage) / $capacity}]] : ""}] \
        [format %.4f [value "$i,$j,${name}_peak"]] \
        [format %.4f [expr {double([value "$i,$j,${name}_full"]) / max(1, [value "$i,$j,${name}_gcells"])}]] \
        [value "$i,$j,${name}_overflow"]
    }
    puts $out [join $line ,]
  }
}
close $out
puts "route_density: $columns x $rows bins of $bin_um um written to $::env(CSV)"
