source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_db $build/eco.odb
read_corners $corners
read_constraints
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]

# threshold swaps on the extracted wires
source [file join [file dirname [info script]] .. vt_swap.tcl]
exec env EXTRACT_DB=$build/eco.odb EXTRACT_SPEF=$build/final_eco.spef \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/final_eco.spef
}
read_constraints
puts "routed: [slack_figures $corners]"
set swapped [vt_swap_setup slow 5.0 20.0 3 $build/final_eco.spef $corners read_constraints]
puts "after $swapped threshold swaps: [slack_figures $corners]"
file delete $build/final_eco.spef

# fill and supplies
# each threshold flavour is filled with its own cells
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $build/final.odb

# The DEF goes to KLayout for the GDS, which would stream the keep-out's
# routing obstructions as metal; they stay in final.odb.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# the netlist leaves out cells without signal pins: fill, decap and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# parasitics: ASAP7 has one extraction rule set, so every corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow typical fast} {
  file copy -force $build/final.spef $build/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
# the port budgets count from the register at the mean clock arrival, which
# the SDC picks from the loaded wires, so it is read again as sign-off reads it
read_constraints

set figures [slack_figures $corners]
puts "extracted: $figures"
write_reports final $corners

# Slack at each corner, and the pins of the top's own cells and the ports
# over the slew limit on the extracted wires, for the Makefile's decision on
# a further ECO round. The slices' pins are left out: their views carry no
# limit, and the slice's own sign-off judges its input buffers.
proc final_slew_violators {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set violators {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name slew]} {
      error "final: unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property [get_cells -of_objects $pin] ref_name] eq "rps_slice"} {
      continue
    }
    lappend violators [list $name $slew]
  }
  return $violators
}
report_check_types -max_slew -violators > $reports/final_slew.rpt
set violators [final_slew_violators $reports/final_slew.rpt]
set summary [open $reports/final_summary.rpt w]
foreach corner $corners {
  puts $summary [format "%-8s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
puts $summary "slew violators [llength $violators] at the top's own pins and ports over 320 ps"
foreach violator [lsort -real -decreasing -index 1 $violators] {
  puts $summary [format "  %-60s %7.1f ps" {*}$violator]
}
close $summary
report_clock_latency -include_internal_latency > $reports/final_latency.rpt

# static drop, an estimate at the bumps; the platform leaves M8 and M9 without
# resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -file $reports/final_ir.rpt -append -quiet \
    [list analyze_power_grid -net $net -corner slow -source_type BUMPS -error_file $reports/final_ir_$net.rpt]
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    incr cells
  }
}
status final "$figures (extracted), $swapped threshold swaps, cells $cells without fill and taps"
