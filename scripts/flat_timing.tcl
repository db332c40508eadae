# usage: FLAT_CORNER=slow|fast FLAT_MODE=func|shift FLAT_SPEF=stitched.spef sta -no_init -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top_netlist [setting TOP_NETLIST build/rps_top/final.v]
set slice_netlist [setting SLICE_NETLIST build/rps_slice/final.v]
set sdc [setting TOP_SDC flow/sdc/rps_top.sdc]
set reports [setting FLAT_REPORTS build/checks/flat_timing]
set flat_spef [setting FLAT_SPEF $reports/flat_$corner.spef]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set label "$corner $mode"

if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set kit [dict get {slow SS fast FF} $corner]

# kit cells at the corner and the macros' typical views, which the SDC derates
set libraries {}
foreach vt {LVT SLVT} {
  foreach name [list \
      asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/$name
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

set missing {}
foreach file [concat $libraries [list $top_netlist $slice_netlist $flat_spef $sdc]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "$label: missing [join $missing {, }]"
}
file mkdir $reports
set prefix $reports/${corner}_$mode

if {[catch {
  # ASAP7's Liberty has timing groups on output ports, which OpenSTA reports once per cell
  suppress_msg 1212
  foreach file $libraries {
    read_liberty $file
  }

  # OpenSTA keeps one parasitic network per top net, so a net that crosses a
  # slice's edge must come as one *D_NET: read per level, the half read last
  # replaces the other. scripts/spef_stitch.py writes the joined file.
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rps_top
  read_spef $flat_spef

  # The SDC is read as sign-off reads it after the tree. Its port budgets
  # count from the mean clock arrival over every register here, the slices'
  # included, so port paths differ slightly from each level's own sign-off.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "$label: $message"
}

# parasitics
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set annotation [open $prefix.annotation.rpt]
set text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text \
        -> unannotated listing partial]} {
  fail "$label: report_parasitic_annotation gave no driver counts (see $prefix.annotation.rpt)"
}

# An unused input port or a macro's spare output drives a net without a load,
# which has no wire to annotate. Such drivers are counted apart; any other
# unannotated driver still fails the check.
set loadless 0
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "$label: unannotated driver $name is neither a pin nor a port (see $prefix.annotation.rpt)"
  }
  set loads 0
  if {[llength $net]} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {!$loads} {
    incr loadless
  }
}
set unannotated [expr {$unannotated - $loadless}]

# whole design
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields > $prefix.hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# paths across the slices' edges, both ways, in one search for each side
set crossing {}
foreach instance $slices {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_full_name $pin] ne "$instance/pkt_clk"} {
      lappend crossing $pin
    }
  }
}
if {![llength $crossing]} {
  fail "$label: the slices have no pins; the slice netlist is not linked below the top"
}
set boundary {}
foreach {side name} {max setup min hold} {
  set file $prefix.boundary_$name.rpt
  report_checks -through $crossing -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields $fields > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set slacks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    fail "$label: no $name path across the slice boundary (see $file)"
  }
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> finish
  set values [lmap {line value} $slacks {set value}]
  dict set boundary $name [list [tcl::mathfunc::min {*}$values] $start $finish [llength $values]]
}

# summary
puts [format "flat %-5s %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
dict for {name figures} $boundary {
  lassign $figures slack start finish count
  puts [format "  across the slice boundary, %-5s worst %8.1f ps from %s to %s (%d paths in %s)" \
    $name $slack $start $finish $count $prefix.boundary_$name.rpt]
}
puts "  parasitics: $unannotated drivers unannotated, $partial partially ($loadless drivers without a load left out)"

set failures {}
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
if {$unannotated || $partial} {
  lappend failures "$unannotated unannotated and $partial partially annotated drivers"
}
if {[llength $failures]} {
  fail "$label: [join $failures {, }] (reports $prefix.*)"
}
puts "PASS flat timing $label"
