# usage: ECO_BASE=route.odb ECO_PATCHED=patch.odb openroad -no_init -exit eco/check_patch.tcl

set limit_cells 300
set limit_move 15.0

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base [[$base_db getChip] getBlock]
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_PATCHED)
set patched [[$patched_db getChip] getBlock]
set dbu [$base getDbUnitsPerMicron]

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}
}

proc clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set failures {}

# cells
array set before {}
foreach inst [$base getInsts] {
  if {[physical $inst]} continue
  set before([$inst getName]) $inst
}
set added {}
set moved 0
set resized 0
set largest 0.0
set farthest ""
foreach inst [$patched getInsts] {
  if {[physical $inst]} continue
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
    continue
  }
  set old $before($name)
  unset before($name)
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$old getLocation] old_x old_y
  lassign [$inst getLocation] x y
  if {$old_x != $x || $old_y != $y || [$old getOrient] ne [$inst getOrient]} {
    incr moved
    set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    if {$distance > $largest} {
      set largest $distance
      set farthest $name
    }
    if {[[$inst getMaster] isBlock]} {
      lappend failures "macro $name moved"
    }
  }
}
set removed [array size before]

# new cells: placed, in a strip, and no register among them
set strips {}
foreach blockage [$base getBlockages] {
  if {[$blockage isSoft]} {
    lappend strips [$blockage getBBox]
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    lappend failures "[$inst getName] is not placed"
  }
  if {[clocked [$inst getMaster]]} {
    lappend failures "[$inst getName] ([[$inst getMaster] getName]) is a new register"
  }
  set box [$inst getBBox]
  set inside 0
  foreach strip $strips {
    if {[$box xMin] >= [$strip xMin] && [$box xMax] <= [$strip xMax] && [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend failures "[$inst getName] lies outside the spare strips"
  }
}

# pins and clock nets
foreach bterm [$base getBTerms] {
  set other [$patched findBTerm [$bterm getName]]
  if {$other eq "NULL"} {
    lappend failures "pin [$bterm getName] is gone"
    continue
  }
  if {[lsort [lmap pin [$bterm getBPins] {list [[$pin getBBox] xMin] [[$pin getBBox] yMin]}]] ne
      [lsort [lmap pin [$other getBPins] {list [[$pin getBBox] xMin] [[$pin getBBox] yMin]}]]} {
    lappend failures "pin [$bterm getName] moved"
  }
}
if {[llength [$base getBTerms]] != [llength [$patched getBTerms]]} {
  lappend failures "[llength [$patched getBTerms]] pins against [llength [$base getBTerms]]"
}
set clock_nets 0
foreach net [$base getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set other [$patched findNet [$net getName]]
  if {$other eq "NULL" || [net_pins $net] ne [net_pins $other]} {
    lappend failures "clock net [$net getName] changed"
  }
}

# nets whose pins changed, and new nets
set changed 0
foreach net [$patched getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set old [$base findNet [$net getName]]
  if {$old eq "NULL" || [net_pins $old] ne [net_pins $net]} {
    incr changed
  }
}

# summary and limits
set count [expr {[llength $added] + $moved}]
puts [format "cells added         %d" [llength $added]]
puts [format "cells moved         %d" $moved]
puts [format "cells resized       %d" $resized]
puts [format "cells removed       %d" $removed]
puts [format "largest move        %.3f um %s" $largest $farthest]
puts [format "nets changed        %d" $changed]
puts [format "clock nets compared %d" $clock_nets]
foreach inst $added {
  puts "  added [$inst getName] [[$inst getMaster] getName]"
}
if {$count > $limit_cells} {
  lappend failures "$count cells added or moved, limit $limit_cells"
}
if {$largest > $limit_move} {
  lappend failures [format "%s moved %.3f um, limit %.1f um" $farthest $largest $limit_move]
}
if {$clock_nets == 0} {
  lappend failures "no clock net in the base database"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "check_patch: [llength $failures] failures"
}
puts "check_patch: PASS"
