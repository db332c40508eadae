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

proc in_slice {name} {
  foreach instance $::slices {
    if {[string match $instance/* $name]} {
      return 1
    }
  }
  return 0
}

# The top's sign-off reads the slices and the RAMs as macros, which the
# mean clock arrival of /opt/signoff/sdc.tcl leaves out, so the port budgets count from the
# top's own registers. Here the slices are leaf cells, so they are taken out
# of that file's register list as soon as the SDC has sourced it.
proc top_registers_only {command code result operation} {
  if {[file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency [concat $skip $::macros]] {
      dict for {pin corners} $pins {
        if {![in_slice [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    set ::top_latencies $found
    return $found
  }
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
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
foreach macro $macros {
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

# clock gates
# A clock gate held open (test_mode high in shift) makes the condition of its
# falling-only CLK to GCLK arc true, and OpenSTA then disables the gate's
# default arc, so no rising edge reaches the registers behind it. The
# condition is dropped in a copy of each sequential library.
set mended {}
foreach file $libraries {
  if {![string match *_SEQ_* [file tail $file]]} {
    lappend mended $file
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    fail "$label: no clock gate arc to mend in $file"
  }
  set copy $prefix.[file tail $file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend mended $copy
}
set libraries $mended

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

  # The SDC is read as sign-off reads it after the tree.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  trace add execution source leave top_registers_only
  read_sdc $sdc
  trace remove execution source leave top_registers_only
  set_propagated_clock [all_clocks]
} message]} {
  fail "$label: $message"
}

# port references
set references {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} {
    fail "$label: $name has [llength $chosen] port reference pins, not one"
  }
  set pin [string range [lindex $chosen 0] [string length $name,] end]
  if {[in_slice $pin]} {
    fail "$label: the port reference of $name, $pin, is inside a slice"
  }
  set times {}
  dict for {register corners} [dict get $::top_latencies $name] {
    lappend times {*}[dict values $corners]
  }
  lappend references [format "%s at %s, mean of %d top registers %.1f ps" $name $pin [llength $times] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]]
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

# endpoints without a check
check_setup -unconstrained_endpoints -verbose > $prefix.unconstrained.rpt
set stream [open $prefix.unconstrained.rpt]
set text [read $stream]
close $stream
set unconstrained {}
if {[string trim $text] ne ""} {
  if {![regexp {There are (\d+) unconstrained endpoints\.\n(.*)$} $text -> count listing]} {
    fail "$label: check_setup gave no count of unconstrained endpoints (see $prefix.unconstrained.rpt)"
  }
  set unconstrained [lmap name [split [string trim $listing] \n] {string trim $name}]
  if {[llength $unconstrained] != $count} {
    fail "$label: check_setup counts $count unconstrained endpoints and lists [llength $unconstrained]"
  }
}

# check_setup also lists an endpoint whose only bound is a set_max_delay,
# such as a flop behind the reset bypass in shift, which passes pkt_rst_n
# straight through. Such an endpoint passes when every path to it is bounded.
set free {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "$label: unconstrained endpoint $name is neither a pin nor a port"
  }
  set ends [find_timing_paths -unconstrained -to $pin -path_delay max -group_path_count 100 -endpoint_path_count 100]
  set bounded [llength $ends]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      set bounded 0
    }
  }
  if {!$bounded} {
    lappend free $name
  }
}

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

# Slew at every cell pin against its Liberty limit. Each level's sign-off
# judges its own cells, but a slice's view carries no limit at its pins, so
# a top net that reaches a slice's first cells slowly is seen only here.
report_check_types -max_slew -violators > $prefix.slew.rpt
set stream [open $prefix.slew.rpt]
set slew_lines [split [read $stream] \n]
close $stream
set slew_misses {}
foreach line $slew_lines {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    fail "$label: unparsed line in $prefix.slew.rpt: $line"
  }
  lappend slew_misses [list $name $slew $limit]
}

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

# hold endpoints by where their worst path runs
proc level {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  foreach instance $::slices {
    if {[string match $instance/* [get_full_name $pin]]} {
      return $instance
    }
  }
  return top
}

set kinds {"top ports" "ports and slices" "slices to top" "top to slices" "between slices" "inside the top"
  "inside a slice"}
set near 50
set rows {}
foreach kind $kinds {
  dict set rows $kind {}
}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $near] {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set levels [list [level $start] [level $finish]]
  if {"port" in $levels} {
    set kind [expr {[lsearch -glob $levels u_slice*] >= 0 ? "ports and slices" : "top ports"}]
  } elseif {[lindex $levels 0] eq "top" && [lindex $levels 1] ne "top"} {
    set kind "top to slices"
  } elseif {[lindex $levels 0] ne "top" && [lindex $levels 1] eq "top"} {
    set kind "slices to top"
  } elseif {[lindex $levels 0] ne [lindex $levels 1]} {
    set kind "between slices"
  } elseif {[lindex $levels 0] eq "top"} {
    set kind "inside the top"
  } else {
    set kind "inside a slice"
  }
  dict lappend rows $kind [list [get_property $end slack] [get_full_name $start] [get_full_name $finish]]
}
set rows [dict map {kind list} $rows {lsort -real -index 0 $list}]
set stream [open $prefix.hold_paths.rpt w]
puts $stream "worst hold endpoints of each kind, all below $near ps\n"
dict for {kind list} $rows {
  puts $stream "$kind: [llength $list] endpoints"
  foreach row [lrange $list 0 9] {
    puts $stream [format "  %8.2f  %s -> %s" {*}$row]
  }
  puts $stream ""
}
close $stream

# summary
puts [format "flat %-5s %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
dict for {name figures} $boundary {
  lassign $figures slack start finish count
  puts [format "  across the slice boundary, %-5s worst %8.1f ps from %s to %s (%d paths in %s)" \
    $name $slack $start $finish $count $prefix.boundary_$name.rpt]
}
puts "  parasitics: $unannotated drivers unannotated, $partial partially ($loadless drivers without a load left out)"
dict for {kind list} $rows {
  set misses 0
  foreach row $list {
    if {[lindex $row 0] < 0} {
      incr misses
    }
  }
  if {[llength $list]} {
    puts [format "  hold %-17s worst %7.1f ps, %d endpoints below 0 (%s.hold_paths.rpt)" \
      $kind [lindex $list 0 0] $misses $prefix]
  } else {
    puts [format "  hold %-17s none below %d ps" $kind $near]
  }
}
if {[llength $slew_misses]} {
  set inside 0
  foreach miss $slew_misses {
    incr inside [in_slice [lindex $miss 0]]
  }
  puts [format "  slew: %d pins over their limit, %d of them inside the slices, worst %s at %.1f ps against %.1f (%s.slew.rpt)" \
    [llength $slew_misses] $inside {*}[lindex $slew_misses 0] $prefix]
} else {
  puts "  slew: every pin within its limit ($prefix.slew.rpt)"
}
puts "  unconstrained endpoints: [llength $free], besides [expr {[llength $unconstrained] - [llength $free]}] bounded only by set_max_delay ($prefix.unconstrained.rpt)"
foreach reference $references {
  puts "  port budgets: $reference"
}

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
if {[llength $free]} {
  lappend failures "[llength $free] unconstrained endpoints, first [lindex $free 0]"
}
if {[llength $slew_misses]} {
  lappend failures "[llength $slew_misses] pins over their slew limit"
}
if {[llength $failures]} {
  fail "$label: [join $failures {, }] (reports $prefix.*)"
}
puts "PASS flat timing $label"
