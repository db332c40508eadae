# usage: ECO_BASE=route.odb ECO_OUT=folder openroad -no_init -exit eco/patch.tcl
#
# The charge multipliers take the remaining length rounded up to whole 64-byte
# flits, and get_data keeps the exact length. Nets are found from register
# names and the library's functions, and anything unexpected stops the patch.

source [file join [file dirname [info script]] .. flow eco_nets.tcl]

set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# libraries
if {[info exists ::env(ECO_LIBERTY)]} {
  set liberty $::env(ECO_LIBERTY)
} else {
  set liberty [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_*.lib*]]
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file $liberty {
  read_liberty $file
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set file $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/[$master getName].lib
    if {[$master isBlock] && [file exists $file]} {
      read_liberty $file
    }
  }
}

# placement-based timing, to choose where the new logic taps the registers
read_sdc [file join [file dirname [info script]] .. flow sdc rps_slice.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc fail {message} {
  error "eco patch: $message"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# functions of the library cells
# A cell is combinational when every output has a function of its inputs
# alone. Flops and clock gates refer to internal states, and macros have no
# function here, so both end a cone.
array set combinational {}
array set pin_function {}
proc cell_kind {master} {
  global combinational pin_function
  set name [$master getName]
  if {[info exists combinational($name)]} {
    return $combinational($name)
  }
  set cell [sta::find_liberty_cell $name]
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {lappend outputs [$mterm getName]}
      default {set outputs {}; break}
    }
  }
  set kind [expr {[llength $outputs] && $cell ne "NULL" && $cell ne ""}]
  foreach output $outputs {
    if {!$kind} break
    set function [[$cell find_liberty_port $output] function]
    if {$function eq "" || [regexp {\^} $function]} {
      set kind 0
      break
    }
    foreach variable [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$variable ni $inputs} {
        set kind 0
      }
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} expression
    set pin_function($name/$output) [string map {* && + ||} $expression]
  }
  set combinational($name) $kind
  return $kind
}

proc output_term {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend terms $iterm
    }
  }
  if {[llength $terms] != 1} {
    fail "[plain [$inst getName]] has [llength $terms] outputs"
  }
  return [lindex $terms 0]
}

proc driver_term {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      fail "multiplier cone reaches port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [plain [$net getName]] has no driver"
}

# polarity of a flop output against the state it holds
proc flop_output {inst} {
  set iterm [output_term $inst]
  set master [[$inst getMaster] getName]
  set function [[[sta::find_liberty_cell $master] find_liberty_port [[$iterm getMTerm] getName]] function]
  switch $function {
    IQ {return [list [$iterm getNet] 0]}
    IQN {return [list [$iterm getNet] 1]}
  }
  fail "[plain [$inst getName]] output function $function"
}

# the patch is applied once
foreach inst [$block getInsts] {
  if {[string match u_eco_charge_* [$inst getName]]} {
    fail "[$inst getName] exists: the patch is applied already"
  }
}

# registers
set product_flops {}
set remaining [dict create]
set length_flops [dict create]
set small_flops {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^u_pick\.p4_product_(low|high)\[(\d+)\]\$} $name -> half bit]} {
    lappend product_flops $inst
  } elseif {[regexp {^u_pick\.(?:p3_word|advanced3)\[(\d+)\]\$} $name -> bit]} {
    # remaining[12:0] of ctx_word_t sits above the 56-bit address
    if {$bit >= 56 && $bit <= 68} {
      dict lappend remaining [expr {$bit - 56}] $inst
    }
  } elseif {[regexp {^u_pick\.p3_small\$} $name]} {
    lappend small_flops $inst
  } elseif {[regexp {^u_pick\.get_data\[(\d+)\]\$} $name -> bit]} {
    # get_data.length[12:0] sits above the 56-bit address
    if {$bit >= 56 && $bit <= 68} {
      dict lappend length_flops [expr {$bit - 56}] $inst
    }
  }
}
if {[llength $product_flops] != 34} {
  fail "[llength $product_flops] product flops, not 34"
}
if {[llength $small_flops] != 1} {
  fail "[llength $small_flops] p3_small flops"
}
for {set bit 0} {$bit < 13} {incr bit} {
  foreach {what found} [list remaining $remaining get_data.length $length_flops] {
    if {![dict exists $found $bit] || [llength [dict get $found $bit]] != 1} {
      fail "no single flop for $what\[$bit\]"
    }
  }
}

# cone leaves: remaining bits, p3_small and macro outputs
array set leaf {}
dict for {bit insts} $remaining {
  lassign [flop_output [lindex $insts 0]] net inverted
  set leaf([$net getName]) [list remaining$bit $inverted]
}
lassign [flop_output [lindex $small_flops 0]] small_net small_inverted
set leaf([$small_net getName]) [list small $small_inverted]

# Fan-in of the multiplier flops. Every net of the cone records its driver
# and the set of leaves that it depends on.
array set support {}
array set cone_gate {}
proc walk {net} {
  global support leaf cone_gate
  set name [$net getName]
  if {[info exists support($name)]} {
    return $support($name)
  }
  if {[info exists leaf($name)]} {
    set support($name) [list [lindex $leaf($name) 0]]
    return $support($name)
  }
  set driver [driver_term $net]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set support($name) [list macro:$name]
    return $support($name)
  }
  if {![cell_kind $master]} {
    fail "multiplier cone reaches [plain [$inst getName]] ([$master getName]), which is neither combinational nor a known register"
  }
  set cone_gate([$inst getName]) $inst
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      fail "open input [plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
    set found [lsort -unique [concat $found [walk $input]]]
  }
  set support($name) $found
  return $found
}

array set product_pin {}
foreach inst $product_flops {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[plain [$inst getName]] has no connected D pin"
  }
  set product_pin([$inst getName]) $iterm
  walk [$iterm getNet]
}
set leaves {}
foreach inst $product_flops {
  set net [$product_pin([$inst getName]) getNet]
  set leaves [lsort -unique [concat $leaves $support([$net getName])]]
}
set macro_leaves [lsearch -all -inline $leaves macro:*]
set remaining_leaves [lsearch -all -inline -not $leaves macro:*]
if {[llength $macro_leaves] != 8 || [llength $remaining_leaves] != 14} {
  fail "multiplier cone has [llength $macro_leaves] macro and [llength $remaining_leaves] register leaves, not 8 and 14"
}
puts "eco patch: multiplier cone of [array size cone_gate] cells, leaves $remaining_leaves and 8 flow word bits"

array set multiplier_gate [array get cone_gate]

# get_data.length[i] must depend on remaining[i] and p3_small only, which
# confirms the register of each bit
dict for {bit insts} $length_flops {
  set net [[[lindex $insts 0] findITerm D] getNet]
  set found [walk $net]
  if {$found ne [lsort [list remaining$bit small]] && $found ne [list remaining$bit]} {
    fail "get_data.length\[$bit\] depends on $found"
  }
}

# cells that feed nothing but the multiplier flops
array set exclusive [array get multiplier_gate]
set changed 1
while {$changed} {
  set changed 0
  foreach name [array names exclusive] {
    set net [[output_term $exclusive($name)] getNet]
    set keep [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[info exists exclusive([$load getName])]} continue
      if {[info exists product_pin([$load getName])] && [[$iterm getMTerm] getName] eq "D"} continue
      set keep 0
      break
    }
    if {!$keep} {
      unset exclusive($name)
      set changed 1
    }
  }
}
puts "eco patch: [array size exclusive] cells feed the multipliers alone"

# A shared cell may carry one remaining bit, with or without p3_small, but
# no product term: the patch gives its multiplier loads a new driver and
# leaves the cell to its other loads.
foreach name [array names multiplier_gate] {
  if {[info exists exclusive($name)]} continue
  set found [walk [[output_term $multiplier_gate($name)] getNet]]
  set bits [lsearch -all -inline $found remaining*]
  if {[llength $bits] > 1 || ([llength $bits] && [llength [lsearch -all $found macro:*]])} {
    fail "shared cell [plain $name] depends on $found"
  }
}

# boundary pins: multiplier-only loads on a net that carries a remaining bit
set boundary {}
foreach name [array names exclusive] {
  foreach iterm [$exclusive($name) getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set found [walk $net]
    if {![llength [lsearch -all $found remaining*]]} continue
    set driver [driver_term $net]
    if {[info exists exclusive([[$driver getInst] getName])]} continue
    lappend boundary $iterm
  }
}
foreach inst $product_flops {
  set iterm $product_pin([$inst getName])
  set net [$iterm getNet]
  if {[llength [lsearch -all [walk $net] remaining*]] && ![info exists exclusive([[[driver_term $net] getInst] getName])]} {
    lappend boundary $iterm
  }
}

set cut_bits {}
foreach iterm $boundary {
  set cut_bits [lsort -unique [concat $cut_bits [lsearch -all -inline [walk [$iterm getNet]] remaining*]]]
}
if {[llength $cut_bits] != 13} {
  fail "the multiplier loads take [llength $cut_bits] of the 13 remaining bits from shared nets, so the patch may be applied already"
}

# Function of a boundary net over p3_small and its remaining bit, from the
# library functions, as four values for (small, bit) = 00, 01, 10, 11.
proc evaluate {net small bit} {
  global leaf memo pin_function
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  if {[info exists leaf($name)]} {
    lassign $leaf($name) what inverted
    set result [expr {($what eq "small" ? $small : $bit) ^ $inverted}]
  } else {
    set driver [driver_term $net]
    set inst [$driver getInst]
    array set value {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set value([[$iterm getMTerm] getName]) [evaluate [$iterm getNet] $small $bit]
      }
    }
    set result [expr $pin_function([[$inst getMaster] getName]/[[$driver getMTerm] getName])]
  }
  set memo($name) $result
  return $result
}

array set table {}
foreach iterm $boundary {
  set net [$iterm getNet]
  set name [$net getName]
  if {[info exists table($name)]} continue
  set values {}
  foreach {small bit} {0 0 0 1 1 0 1 1} {
    array unset memo
    lappend values [evaluate $net $small $bit]
  }
  set bits [lsearch -all -inline [walk $net] remaining*]
  set table($name) [list [string range [lindex $bits 0] 9 end] [join $values {}]]
}

# placement in the spare strip nearest to the reconnected pins
set sum_x 0
set sum_y 0
foreach iterm $boundary {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $boundary]}]
set centre_y [expr {$sum_y / [llength $boundary]}]
set strips {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  set dx [expr {max([$box xMin] - $centre_x, $centre_x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $centre_y, $centre_y - [$box yMax], 0)}]
  lappend strips [list [expr {$dx + $dy}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $strips]} {
  fail "no soft blockage for the spare strip"
}
lassign [lindex [lsort -real -index 0 $strips] 0] distance strip_lx strip_ly strip_ux strip_uy
puts [format "eco patch: strip %.3f %.3f %.3f %.3f um, %.1f um from the loads" \
  [expr {double($strip_lx) / $dbu}] [expr {double($strip_ly) / $dbu}] \
  [expr {double($strip_ux) / $dbu}] [expr {double($strip_uy) / $dbu}] [expr {double($distance) / $dbu}]]

# new cells
# Only LVT cells outside the flow's dont-use list are used.
array set cell_master {
  and2 AND2x2_ASAP7_75t_L and3 AND3x1_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
  or3 OR3x1_ASAP7_75t_L or4 OR4x1_ASAP7_75t_L nand2 NAND2x2_ASAP7_75t_L
  nor2 NOR2x2_ASAP7_75t_L xor2 XOR2x2_ASAP7_75t_L xnor2 XNOR2x2_ASAP7_75t_L
  inv INVx2_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}
foreach {kind master} [array get cell_master] {
  if {[$db findMaster $master] eq "NULL"} {
    fail "no master $master"
  }
  foreach pattern {AO221x* AO32x* *xp* *x1p* *_SL *_R} {
    if {[string match $pattern $master]} {
      fail "$master is not allowed"
    }
  }
}

set masters [eco_masters $block]
set added {}
proc add_cell {kind name inputs} {
  global block db cell_master added
  set name eco_charge_$name
  if {[$block findInst u_$name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    fail "$name exists already"
  }
  set master [$db findMaster $cell_master($kind)]
  set inst [odb::dbInst_create $block $master u_$name]
  set net [odb::dbNet_create $block $name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    } else {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    fail "$kind takes [llength $pins] inputs"
  }
  foreach pin $pins input $inputs {
    [$inst findITerm $pin] connect $input
  }
  lappend added $inst
  return $net
}

# literals: remaining bits and p3_small in either polarity, from the
# buffers and inverters of each register's tree
proc buffer_tree {net inverted} {
  global pin_function
  set tree [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![cell_kind $master]} continue
    set output [output_term $inst]
    set function $pin_function([$master getName]/[[$output getMTerm] getName])
    set input "\$value([[$iterm getMTerm] getName])"
    if {$function eq $input} {
      set tree [concat $tree [buffer_tree [$output getNet] $inverted]]
    } elseif {$function eq "!$input"} {
      set tree [concat $tree [buffer_tree [$output getNet] [expr {!$inverted}]]]
    }
  }
  return $tree
}

# The tap is the earliest net of the tree whose own paths keep this slack (ps),
# so that the longer wire to the strip does not make them critical.
set tap_margin 150
set taps {}
array set literal {}
proc literal {what inverted {create 1}} {
  global literal remaining small_flops tap_margin exclusive taps
  if {[info exists literal($what,$inverted)]} {
    return $literal($what,$inverted)
  }
  if {$what eq "small"} {
    set flop [lindex $small_flops 0]
  } else {
    set flop [lindex [dict get $remaining [string range $what 9 end]] 0]
  }
  lassign [flop_output $flop] root polarity
  set candidates {}
  foreach entry [buffer_tree $root $polarity] {
    lassign $entry net net_inverted
    set arrival 0
    set short 1
    if {$net ne $root} {
      set driver [driver_term $net]
      # a multiplier-only buffer will carry the rounded bit
      if {[info exists exclusive([[$driver getInst] getName])]} continue
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin eq ""} {
        fail "no timing pin for [plain [[$driver getInst] getName]]"
      }
      set arrival [expr {int(max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]))}]
      set short [expr {[get_property $pin slack_max] < $tap_margin}]
    }
    lappend candidates [list [expr {$net_inverted != $inverted}] [expr {$net eq $root}] $short $arrival $net $net_inverted]
  }
  foreach index {3 2 1 0} {
    set candidates [lsort -integer -index $index $candidates]
  }
  lassign [lindex $candidates 0] mismatch is_root short arrival net net_inverted
  lappend taps [list $what [plain [$net getName]] $net_inverted $arrival]
  if {$net_inverted == $inverted} {
    set literal($what,$inverted) $net
  } elseif {$create} {
    set literal($what,$inverted) [add_cell inv ${what}_[expr {$inverted ? "n" : "p"}] [list $net]]
  } else {
    return ""
  }
  return $literal($what,$inverted)
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  set low($bit) [literal remaining$bit 1]
}

# rounding: bits 12:6 plus the OR of bits 5:0, in inverted carries
# carry_n(k) is low when bits 5:0 hold a one and bits 6 to 5+k are all ones
set lower_a [add_cell and3 lower_a [list $low(0) $low(1) $low(2)]]
set lower_b [add_cell and3 lower_b [list $low(3) $low(4) $low(5)]]
set carry_n(0) [add_cell and2 carry_n0 [list $lower_a $lower_b]]
set upper_a [add_cell or3 upper_a [list $low(6) $low(7) $low(8)]]
set upper_b [add_cell or3 upper_b [list $low(9) $low(10) $low(11)]]
set carry_n(1) [add_cell or2 carry_n1 [list $carry_n(0) $low(6)]]
set carry_n(2) [add_cell or3 carry_n2 [list $carry_n(0) $low(6) $low(7)]]
set carry_n(3) [add_cell or2 carry_n3 [list $carry_n(0) $upper_a]]
set carry_n(4) [add_cell or3 carry_n4 [list $carry_n(0) $upper_a $low(9)]]
set carry_n(5) [add_cell or4 carry_n5 [list $carry_n(0) $upper_a $low(9) $low(10)]]
set carry_n(6) [add_cell or3 carry_n6 [list $carry_n(0) $upper_a $upper_b]]

array set rounded {}
proc rounded {bit inverted} {
  global rounded low carry_n
  if {![info exists rounded($bit,$inverted)]} {
    set kind [expr {$inverted ? "xnor2" : "xor2"}]
    set rounded($bit,$inverted) [add_cell $kind round$bit[expr {$inverted ? "_n" : ""}] \
      [list $low($bit) $carry_n([expr {$bit - 6}])]]
  }
  return $rounded($bit,$inverted)
}

# A boundary net keeps its function of p3_small and its bit, with the bit
# rounded. Bits 5:0 round to zero, so their nets become constants or p3_small.
array set gates {
  and2 {0 0 0 1} or2 {0 1 1 1} nand2 {1 1 1 0} nor2 {1 0 0 0} xor2 {0 1 1 0} xnor2 {1 0 0 1}
}
array set replacement {}
foreach name [lsort -dictionary [array names table]] {
  lassign $table($name) bit values
  set key $bit,$values
  if {[info exists replacement($key)]} {
    set new($name) $replacement($key)
    continue
  }
  if {$bit < 6} {
    set key $bit,[string index $values 0][string index $values 2]
    if {![info exists replacement($key)]} {
      switch [string index $values 0][string index $values 2] {
        00 {set replacement($key) [add_cell tielo zero$bit [list]]}
        11 {set replacement($key) [add_cell tiehi one$bit [list]]}
        01 {set replacement($key) [literal small 0]}
        10 {set replacement($key) [literal small 1]}
      }
    }
    set net $replacement($key)
  } else {
    set net {}
    switch $values {
      0101 {set net [rounded $bit 0]}
      1010 {set net [rounded $bit 1]}
    }
    set choices {}
    foreach kind {nor2 nand2 and2 or2 xor2 xnor2} {
      foreach {small_polarity bit_polarity} {1 1 1 0 0 1 0 0} {
        set match 1
        foreach {small value} {0 0 0 1 1 0 1 1} position {0 1 2 3} {
          set a [expr {$small ^ $small_polarity}]
          set b [expr {$value ^ $bit_polarity}]
          if {[lindex $gates($kind) [expr {2 * $a + $b}]] != [string index $values $position]} {
            set match 0
          }
        }
        if {$match} {
          set cost [expr {([literal small $small_polarity 0] eq "") + ![info exists rounded($bit,$bit_polarity)]}]
          lappend choices [list $cost $kind $small_polarity $bit_polarity]
        }
      }
    }
    if {$net eq "" && [llength $choices]} {
      lassign [lindex [lsort -integer -index 0 $choices] 0] cost kind small_polarity bit_polarity
      set net [add_cell $kind charge${bit}_$values [list [literal small $small_polarity] [rounded $bit $bit_polarity]]]
    }
    if {$net eq ""} {
      fail "boundary net [plain $name] has function $values of (small, remaining\[$bit\])"
    }
  }
  set replacement($key) $net
  set new($name) $net
}

# reconnect the multiplier loads
set rewired {}
foreach iterm $boundary {
  set old [$iterm getNet]
  set net $new([$old getName])
  lappend rewired [list [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [plain [$old getName]] [plain [$net getName]]]
  $iterm disconnect
  $iterm connect $net
}
puts "eco patch: [llength $added] cells added, [llength $rewired] multiplier pins reconnected from [array size table] nets"

# Fillers in the strip are removed to free its sites and put back after
# placement. Other cells there stay where they are.
set fillers {}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $strip_lx || [$box xMin] >= $strip_ux || [$box yMax] <= $strip_ly || [$box yMin] >= $strip_uy} continue
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
  } else {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set filler_masters [lsort -unique $fillers]

# rows of the strip, nearest to the loads first, with one site of padding
# beside every new cell as the flow's detailed placement keeps
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_ly || [$box yMax] > $strip_uy} continue
  lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
}
set rows [lsort -real -index 0 $rows]
set pad 1
set queue $added
foreach entry $rows {
  if {![llength $queue]} break
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set first [expr {int(ceil(double($strip_lx - $origin_x) / $site))}]
  set last [expr {($strip_ux - $origin_x) / $site}]
  set free {}
  for {set index $first} {$index < $last} {incr index} {
    set x [expr {$origin_x + $index * $site}]
    set busy 0
    foreach area $taken {
      lassign $area lx ly ux uy
      if {$ux > $x && $lx < $x + $site && $uy > [$box yMin] && $ly < [$box yMax]} {
        set busy 1
        break
      }
    }
    lappend free [expr {!$busy}]
  }
  set index 0
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set width [expr {[[$inst getMaster] getWidth] / $site + 2 * $pad}]
    while {$index + $width <= [llength $free] && [lsearch [lrange $free $index [expr {$index + $width - 1}]] 0] >= 0} {
      incr index
    }
    if {$index + $width > [llength $free]} break
    set x [expr {$origin_x + ($first + $index + $pad) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $origin_y
    $inst setPlacementStatus PLACED
    lappend taken [list [expr {$x - $pad * $site}] [$box yMin] [expr {$x + ($width - $pad) * $site}] [$box yMax]]
    incr index $width
    set queue [lrange $queue 1 end]
  }
}
if {[llength $queue]} {
  fail "[llength $queue] new cells find no room in the strip"
}
array set start {}
foreach inst $added {
  set start([$inst getName]) [$inst getLocation]
}

# legalisation with every old cell locked
set_placement_padding -instances [get_cells u_eco_charge_*] -left $pad -right $pad
set locked [eco_lock_cells $block $masters]
detailed_placement
eco_unlock_cells $locked
check_placement -verbose
set largest 0
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $strip_lx || [$box xMax] > $strip_ux || [$box yMin] < $strip_ly || [$box yMax] > $strip_uy} {
    fail "[$inst getName] left the strip"
  }
  lassign $start([$inst getName]) x y
  lassign [$inst getLocation] new_x new_y
  set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "eco patch: legaliser moved new cells by %.3f um at most" [expr {double($largest) / $dbu}]]
if {[llength $filler_masters]} {
  filler_placement $filler_masters
}

# results
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
global_connect
write_db $out/patch.odb
write_verilog -remove_cells $physical $out/patch.v
set report [open $out/patch.rpt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $rewired {
  puts $report "rewired [join $entry { }]"
}
foreach tap [lsort -unique $taps] {
  puts $report "tap [join $tap { }]"
}
foreach name [lsort -dictionary [array names table]] {
  puts $report "function [plain $name] remaining\[[lindex $table($name) 0]\] [lindex $table($name) 1]"
}
puts $report "fillers removed [llength $fillers]"
close $report
puts "eco patch: written to $out"
