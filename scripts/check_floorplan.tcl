read_db $::env(ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc item {name pass detail} {
  global failed
  puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failed
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# starting utilization
# The netlist's own cells, each plain flop counted as its scan twin, against
# the placed core: repair buffers and taps come later and are left out.
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set cell_area 0.0
set macro_area 0.0
foreach {line name} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $text] {
  regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} $name {SDFH\1} name
  set master [$db findMaster $name]
  if {$master eq "NULL"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A revision made as an ECO keeps the base's floorplan and netlist, so its own
# synthesis serves only its equivalence check. Its starting netlist is the
# base's with the cells that the patch added and removed.
set patch_note ""
if {[info exists ::env(ECO_BASE)] || [info exists ::env(ECO_PATCHED)]} {
  set patch_area 0.0
  foreach {variable sign} {ECO_BASE -1 ECO_PATCHED 1} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      item utilization 0 "$variable is not set or its database is missing"
      set patch_area ""
      break
    }
    set patch_db [odb::dbDatabase_create]
    odb::read_db $patch_db $::env($variable)
    foreach inst [[[$patch_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set patch_area [expr {$patch_area + $sign * $area}]
    }
    odb::dbDatabase_destroy $patch_db
  }
  if {$patch_area ne ""} {
    set cell_area [expr {$cell_area + $patch_area}]
    set patch_note [format ", of which the patch %+.1f um2" $patch_area]
  }
}

if {$patch_note ne "" || ![info exists patch_area]} {
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  item utilization [near $utilization 52.0 0.5] \
    [format "%.2f%% (target 52 +- 0.5): cells %.1f um2%s, macros %.1f um2, core %.1f um2" \
      $utilization $cell_area $patch_note $macro_area $core_area]
}

# outline
item outline [near [expr {$die_h / $die_w}] 2.0 0.001] \
  [format "die %.3f x %.3f um, height/width %.4f" $die_w $die_h [expr {$die_h / $die_w}]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h [[$row getSite] getHeight]
set legal 1
set notes {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend notes "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    set legal 0
    lappend notes "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    lappend notes "$name leaves the core"
  }
  if {($x - [$core xMin]) % $site_w || ($y - [$core yMin]) % $row_h} {
    set legal 0
    lappend notes "$name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      set legal 0
      lappend notes "$name overlaps [$other getName]"
    }
  }
}
item macro_legality $legal [expr {$legal ? "[llength $macros] macros placed, on grid, inside the core, no overlap" : [join $notes "; "]}]

proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

# The signal pins of each macro must face the channel, which is east of the
# west edge macros and west of the east edge ones.
proc pins_face {inst side} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$side eq "east" && [$pin xMax] != [$box xMax]} { return 0 }
    if {$side eq "west" && [$pin xMin] != [$box xMin]} { return 0 }
  }
  return 1
}

proc check_macro {label inst orient edge above} {
  global core dbu
  if {$inst eq ""} {
    item $label 0 "missing"
    return
  }
  set box [$inst getBBox]
  set faces [expr {$edge eq "west" ? "east" : "west"}]
  set on_edge [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {$above eq ""} {
    set gap [expr {[$core yMax] - [$box yMax]}]
    set where "the north end"
    set most 2.16
  } else {
    set gap [expr {[[$above getBBox] yMin] - [$box yMax]}]
    set where [$above getName]
    set most 4.32
  }
  set facing [pins_face $inst $faces]
  set pass [expr {[$inst getOrient] eq $orient && $on_edge >= 0 && $on_edge <= 0.06 * $dbu
                  && $gap >= 0 && $gap <= $most * $dbu && $facing}]
  item $label $pass [format "%s %s (expected %s), %.3f um from the %s edge, %.2f um (at most %.2f) from %s, pins %s %s" \
    [$inst getName] [$inst getOrient] $orient [microns $on_edge] $edge [microns $gap] $most $where \
    [expr {$facing ? "face" : "do not face"}] $faces]
}

set contexts [macros_of fakeram_256x128]
set flows [macros_of fakeram7_256x32]
set slot_heads [macros_of fakeregfile_128x64]
item macro_count [expr {[llength $contexts] == 2 && [llength $flows] == 1 && [llength $slot_heads] == 1}] \
  "[llength $contexts] fakeram_256x128, [llength $flows] fakeram7_256x32, [llength $slot_heads] fakeregfile_128x64"
set west_context [lindex $contexts 0]
set east_context [lindex $contexts end]
check_macro context_west $west_context MY west ""
check_macro context_east $east_context R0 east ""
check_macro flow_table [lindex $flows 0] MY west $west_context
check_macro slot_heads [lindex $slot_heads 0] R0 east $east_context

# spare-cell strips beside the context read data pins
set strips 0
set strip_notes {}
foreach context [list $west_context $east_context] {
  if {$context eq ""} continue
  set macro [$context getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box yMin] < [$macro yMin] || [$box yMax] > [$macro yMax]} continue
    if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] <= 3 * $dbu
        || [$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] <= 3 * $dbu} {
      incr strips
      lappend strip_notes [format "%.1f x %.1f um beside %s" [microns [$box getDX]] [microns [$box getDY]] [$context getName]]
    }
  }
}
item spare_strips [expr {$strips == 2}] "$strips soft blockages: [join $strip_notes {, }]"

# pins
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set wrong {}
set unplaced {}
set counts [dict create south 0 east 0 north 0 west 0 inside 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set side [side_of $bterm]
  dict incr counts $side
  set box [$bterm getBBox]
  if {[string match get_* $name]} {
    set slot_bottom [expr {[llength $slot_heads] ? [[[lindex $slot_heads 0] getBBox] yMin] : 0}]
    set pass [expr {$side eq "east" && [$box yMax] <= $slot_bottom}]
  } elseif {$name eq "pkt_clk"} {
    set pass [expr {$side in {south east} && [$die xMax] - [$box xMax] <= 10 * $dbu && [$box yMin] - [$die yMin] <= 10 * $dbu}]
  } else {
    set pass [expr {$side eq "south"}]
  }
  if {!$pass} {
    lappend wrong "$name ($side)"
  }
}
item pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 5]"
item pin_sides [expr {![llength $wrong]}] \
  "[dict get $counts south] south, [dict get $counts east] east, [dict get $counts north] north, [dict get $counts west] west; misplaced: [lrange $wrong 0 5]"

# routing layers
set top_pin ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$top_pin eq "" || $level > $top_pin} {
        set top_pin $level
      }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
item routing_layers [expr {$min_layer >= 1 && $max_layer == 6 && $top_pin <= 6 && $supply_top == 6}] \
  "signal M$min_layer to M$max_layer, pins up to M$top_pin, supply up to M$supply_top"

# taps
# Every site of a row must lie within 30 um of a tap or end cap in that row.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst 0
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $taps [$box yMin]]} {
    incr bare
    continue
  }
  set edges {}
  foreach x [dict get $taps [$box yMin]] {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      lappend edges $x
    }
  }
  if {![llength $edges]} {
    incr bare
    continue
  }
  set edges [lsort -integer $edges]
  set reach [expr {max([lindex $edges 0] - [$box xMin], [$box xMax] - [lindex $edges end])}]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set reach [expr {max($reach, ([lindex $edges $i] - [lindex $edges $i-1]) / 2)}]
  }
  set worst [expr {max($worst, $reach)}]
}
item taps [expr {!$bare && $worst <= 30 * $dbu}] \
  [format "%d taps and end caps, farthest site %.1f um from one, %d rows without" \
    [llength [concat {*}[dict values $taps]]] [microns $worst] $bare]

# scan chains
# Each chain is traced from scan_in through buffers to one SI pin, then from
# that flop's QN to the next SI, until scan_out is reached.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set iterm [$driver findITerm CLK] }
      BUF* - CLKBUF* { set iterm [$driver findITerm A] }
      default { return [$driver getName] }
    }
  }
}

set chains 0
set stitched 0
set instance_count [llength [$block getInsts]]
set chain_notes {}
set ports [lsort -dictionary [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
foreach port $ports {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set loads [loads_through_buffers $net]
    set si [lsearch -all -inline -not [lmap load $loads {expr {[string match *ITerm* $load] ? $load : ""}}] {}]
    set outputs [lsearch -all -inline -not [lmap load $loads {expr {[string match *BTerm* $load] ? [$load getName] : ""}}] {}]
    if {[llength $si] == 1 && $length <= $instance_count} {
      set flop [[lindex $si 0] getInst]
      lappend clocks [clock_root [$flop findITerm CLK]]
      incr length
      set net [[$flop findITerm QN] getNet]
      continue
    }
    set end $outputs
    break
  }
  set clocks [lsort -unique $clocks]
  if {$end eq [list "scan_out\[$index\]"] && $length > 0 && [llength $clocks] == 1} {
    incr chains
    incr stitched $length
    lappend chain_notes "$port $length on $clocks"
  } else {
    lappend chain_notes "$port breaks after $length flops (reaches '$end', clocks $clocks)"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match DFFHQN* $name]} { incr plain_flops }
}
item scan_chains [expr {$chains == 4 && [llength $ports] == 4 && $stitched == $scan_flops && !$plain_flops}] \
  "$chains of [llength $ports] chains ([join $chain_notes {, }]), $stitched of $scan_flops scan flops, $plain_flops plain flops left"

if {$failed} {
  puts "check_floorplan: $failed items failed"
  exit 1
}
puts "check_floorplan: all items passed"
