# usage: LEVEL=slice|top ODB=final.odb [NETLIST=synth.v] [ECO_BASE=base.odb ECO_PATCHED=patch.odb]
#   openroad -exit scripts/check_targets.tcl

set level $::env(LEVEL)
set odb $::env(ODB)
set script_dir [file dirname [file normalize [info script]]]
set failed 0

proc item {pass name detail} {
  global failed
  if {!$pass} {
    incr failed
  }
  puts [format "%-4s %-34s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  global failed level
  if {$failed} {
    puts "check_targets $level: $failed items failed"
    exit 1
  }
  puts "check_targets $level: all items passed"
  exit 0
}

if {$level ni {slice top}} {
  item 0 level "unknown level '$level'"
  finish
}
set inputs [list $odb]
if {$level eq "slice"} {
  if {![info exists ::env(NETLIST)]} {
    item 0 inputs "NETLIST (the synthesized netlist) is not set"
    finish
  }
  lappend inputs $::env(NETLIST)
}
foreach file $inputs {
  if {![file exists $file]} {
    item 0 inputs "$file is missing"
    finish
  }
}

# The floorplan checks are run as they stand, and the items that hold a target
# are taken from their output. Their other items are left to those checks.
proc floorplan_items {script environment width wanted} {
  set log [file rootname [file tail $script]].log
  set command [list env {*}$environment openroad -no_init -no_splash -exit $script]
  catch {exec {*}$command 2>@1} output
  set stream [open $::env(CHECKS_LOG_DIR)/$log w]
  puts $stream $output
  close $stream
  set found [dict create]
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) } $line -> verdict]} {
      set name [string trim [string range $line 5 [expr {4 + $width}]]]
      set pass [expr {$verdict eq "PASS"}]
      set detail [string trim [string range $line [expr {5 + $width}] end]]
      # an item printed more than once passes only if every line passes
      if {[dict exists $found $name]} {
        lassign [dict get $found $name] earlier_pass earlier_detail
        set pass [expr {$pass && $earlier_pass}]
        set detail "$earlier_detail; $detail"
      }
      dict set found $name [list $pass $detail]
    }
  }
  foreach {name label} $wanted {
    if {[dict exists $found $name]} {
      lassign [dict get $found $name] pass detail
      item $pass $label $detail
    } else {
      item 0 $label "not reported by [file tail $script] (log $::env(CHECKS_LOG_DIR)/$log)"
    }
  }
}

if {![info exists ::env(CHECKS_LOG_DIR)]} {
  set ::env(CHECKS_LOG_DIR) [file dirname $odb]
}
file mkdir $::env(CHECKS_LOG_DIR)

if {$level eq "slice"} {
  set environment [list ODB=$odb NETLIST=$::env(NETLIST)]
  foreach variable {ECO_BASE ECO_PATCHED} {
    if {[info exists ::env($variable)]} {
      lappend environment $variable=$::env($variable)
    }
  }
  floorplan_items $script_dir/check_floorplan.tcl $environment 22 {
    utilization    "starting utilization"
    macro_count    "macros"
    context_west   "macro orientation, west context"
    context_east   "macro orientation, east context"
    flow_table     "macro orientation, flow table"
    slot_heads     "macro orientation, slot heads"
    pins_placed    "pins placed"
    pin_sides      "pin sides"
  }
} else {
  floorplan_items $script_dir/check_top_floorplan.tcl [list TOP_ODB=$odb] 28 {
    "edge margins"          "plain channels, edge margins"
    "cells along hub"       "plain channels, hub"
    "cells along north_arm" "plain channels, north arm"
    "cells along south_arm" "plain channels, south arm"
    "keep-out placement"    "keep-out, placement blockage"
    "keep-out cells"        "keep-out, cells"
    "keep-out routing M1"   "keep-out, M1 obstruction"
    "keep-out routing M2"   "keep-out, M2 obstruction"
    "keep-out routing M3"   "keep-out, M3 obstruction"
    "keep-out routing M4"   "keep-out, M4 obstruction"
    "keep-out supply wires" "keep-out, supply wires below M5"
    "keep-out signal wires" "keep-out, signal wires below M5"
    "slice u_slice0"        "macro orientation, u_slice0"
    "slice u_slice1"        "macro orientation, u_slice1"
    "slice u_slice2"        "macro orientation, u_slice2"
    "slice u_slice3"        "macro orientation, u_slice3"
    "slice u_slice0 pins"   "pin sides, u_slice0 facing the spine"
    "slice u_slice1 pins"   "pin sides, u_slice1 facing the spine"
    "slice u_slice2 pins"   "pin sides, u_slice2 facing the spine"
    "slice u_slice3 pins"   "pin sides, u_slice3 facing the spine"
    "pins placed"           "pins placed"
    "pins grouped"          "pins grouped"
    "pin sides"             "pin sides"
  }
}

read_db $odb
set block [ord::get_db_block]

# SLVT share of the standard cells, fill, taps and decaps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
item [expr {$cells && $share <= 28.0}] "SLVT share" \
  [format "%.1f%% (at most 28): %d SLVT of %d cells" $share $slvt $cells]

if {$level eq "top"} {
  # every macro upright, including the credit banks
  set turned {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  item [expr {$macros && ![llength $turned]}] "macro orientation, all macros" \
    "$macros macros, [llength $turned] turned [lrange $turned 0 3]"
}

finish
