set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# slice timing views, one Liberty file per corner: PREFIX_slow.lib and so on
set slice_views $::env(TOP_SLICE_VIEW_PREFIX)

# kit corner of each analysis corner
set kit_corners {slow SS typical TT fast FF}

proc corner_libraries {corner} {
  global platform slice_views kit_corners
  set kit [dict get $kit_corners $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach name [list \
        asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      lappend files $platform/lib/NLDM/$name
    }
  }
  # the credit banks have a typical view only; the SDC derates it
  lappend files $platform/lib/NLDM/fakeram7_256x32.lib
  lappend files ${slice_views}_$corner.lib
  foreach file $files {
    if { ![file exists $file] } {
      error "missing Liberty file $file"
    }
  }
  return $files
}

# With one corner the libraries load unnamed, as in the placement stage.
proc read_corners {corners} {
  global platform
  source $platform/liberty_suppressions.tcl
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libraries [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

# the SDC as signoff reads it, after the tree
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  # the slices' input pins take the kit's slew limit, as in placement
  set_max_transition 320 [current_design]

  # scan_en setup is timed in shift alone, as in placement
  set_false_path -setup -from [get_ports scan_en]
}

proc set_wire_models {} {
  global platform
  source $platform/setRC.tcl
  # clock wires at M5's 19 ohm/um, where the platform estimates 51
  set_wire_rc -clock -layer M5
}

proc status {stage figures} {
  global build
  set file [open $build/STATUS.txt a]
  puts $file [format "%-6s %s  %s" $stage [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S} -gmt 1] $figures]
  close $file
}

# worst setup and hold slack and setup TNS at each loaded corner, in ps
proc slack_figures {corners} {
  set figures {}
  foreach corner $corners {
    set scene [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
    set setup [sta::worst_slack -max {*}$scene]
    set hold [sta::worst_slack -min {*}$scene]
    set tns [sta::total_negative_slack -max {*}$scene]
    lappend figures [format "%s WNS %.1f TNS %.1f hold %.1f" $corner [expr { min(0.0, $setup) }] $tns $hold]
  }
  join $figures ", "
}

proc write_reports {stage corners} {
  global reports
  foreach corner $corners {
    set options [expr { [llength $corners] > 1 ? [list -scenes $corner] : {} }]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} {*}$options \
      > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} {*}$options \
      > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
}

# hold repair with the kit's hold cells
# HB1xp67 to HB4xp67 fall under the platform's bar on *xp* cells. They are
# freed for hold repair alone, where one HB4xp67 gives the delay of two to
# three BUFx2 at the fast corner.
proc repair_hold {margin} {
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $hold_cells
}
