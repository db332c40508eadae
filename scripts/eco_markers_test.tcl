# usage: tclsh scripts/eco_markers_test.tcl
#
# Tests eco_list_marker_nets and eco_clear_listed_nets (flow/eco_nets.tcl),
# which carry the markers of a failed ECO route to the next attempt, on a
# stand-in for the database: three cells, one of them beside the marker, and
# reports in the router's format and out of it. Exits 1 on any miss.

source [file join [file dirname [file normalize [info script]]] .. flow eco_nets.tcl]

set misses 0
proc expect {what got want} {
  global misses
  if {$got eq $want} {
    puts "pass $what"
  } else {
    puts "FAIL $what: got '$got', want '$want'"
    incr misses
  }
}
proc expect_error {what pattern script} {
  global misses
  if {[catch {uplevel 1 $script} message]} {
    if {[string match $pattern $message]} {
      puts "pass $what"
      return
    }
    puts "FAIL $what: error '$message', want '$pattern'"
  } else {
    puts "FAIL $what: no error"
  }
  incr misses
}

# stand-in objects: each is a command that answers the methods used
proc object {name body} {
  proc $name {method args} $body
}
object block {
  switch $method {
    getDbUnitsPerMicron { return 1000 }
    getInsts { return {inst_near inst_beside inst_far inst_edge} }
    findNet {
      set name [lindex $args 0]
      if {$name in {held_net new_net n_near1 n_far}} { return "net:$name" }
      return NULL
    }
  }
}
# cells as {xMin yMin xMax yMax} in database units, with their pins' nets
set ::cells {
  inst_near {10000 20000 10500 20270} {n_near1 n_near2 VDD}
  inst_beside {10900 20000 11100 20270} {n_beside}
  inst_far {40000 20000 40500 20270} {n_far}
  inst_edge {11210 19000 11400 19270} {n_edge}
}
foreach {inst box nets} $::cells {
  object $inst "
    switch \$method {
      getBBox { return box_$inst }
      getITerms { return {[lmap n $nets {string cat iterm_$n}]} }
    }"
  lassign $box x1 y1 x2 y2
  object box_$inst "
    switch \$method {
      xMin { return $x1 }
      yMin { return $y1 }
      xMax { return $x2 }
      yMax { return $y2 }
    }"
  foreach n $nets {
    object iterm_$n "return net_$n"
    set type [expr {$n eq "VDD" ? "POWER" : "SIGNAL"}]
    object net_$n "
      switch \$method {
        getName { return $n }
        getSigType { return $type }
      }"
  }
}

set work [file join [pwd] build eco_markers_test]
file delete -force $work
file mkdir $work
proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# a short on M2 at (10.1, 20.1) um in the router's format (as in the slice's
# ECO report): its two nets and
# the signal nets of the cells within 1 um, the one under the box (inst_near,
# not its VDD pin) and the one 0.7 um east of it; the cell 1.01 um east of the
# box's edge stays out
write_file $work/drc.rpt "violation type: Short\n\tsrcs: net:held_net net:new_net\n\tbbox = (10.1000, 20.1000) - (10.2000, 20.1200) on Layer M2\n"
file delete $work/conflicts.txt
expect "one marker counted" [eco_list_marker_nets block $work/drc.rpt $work/conflicts.txt 1] 1
expect "marker's nets and the nets of the cells beside it" [read_names $work/conflicts.txt] {held_net n_beside n_near1 n_near2 new_net}
# the same marker with spaces inside the brackets
write_file $work/spaced.rpt "violation type: Short\n\tsrcs: net:held_net net:new_net \n\tbbox = ( 10.1, 20.1 ) - ( 10.2, 20.12 ) on Layer M2\n"
file delete $work/conflicts.txt
eco_list_marker_nets block $work/spaced.rpt $work/conflicts.txt 1
expect "spaced box line read alike" [read_names $work/conflicts.txt] {held_net n_beside n_near1 n_near2 new_net}
# with no reach only the cells that overlap the box count
file delete $work/conflicts.txt
eco_list_marker_nets block $work/drc.rpt $work/conflicts.txt 0
expect "no reach: the cell under the box" [read_names $work/conflicts.txt] {held_net n_near1 n_near2 new_net}
write_file $work/far.rpt "violation type: Short\n\tsrcs: net:held_net net:new_net\n\tbbox = ( 30.0, 20.1 ) - ( 30.1, 20.12 ) on Layer M2\n"
file delete $work/conflicts.txt
eco_list_marker_nets block $work/far.rpt $work/conflicts.txt 1
expect "no cell within reach: the marker's nets alone" [read_names $work/conflicts.txt] {held_net new_net}

# two markers, the second without a net
write_file $work/two.rpt "violation type: Short\n\tsrcs: net:held_net net:new_net\n\tbbox = ( 30.0, 20.1 ) - ( 30.1, 20.12 ) on Layer M2\nviolation type: Metal Spacing\n\tsrcs: obs:blockage\n\tbbox = ( 40.1, 20.0 ) - ( 40.2, 20.1 ) on Layer M3\n"
file delete $work/conflicts.txt
expect "two markers counted" [eco_list_marker_nets block $work/two.rpt $work/conflicts.txt 1] 2
expect "two markers' nets" [read_names $work/conflicts.txt] {held_net n_far new_net}

# reports that the procedure may not read as a pass
write_file $work/empty.rpt ""
expect_error "empty report fails" "eco route: no marker in *" {eco_list_marker_nets block $work/empty.rpt $work/conflicts.txt 1}
write_file $work/nospace.rpt "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (10.1 20.1) - (10.2 20.12) on Layer M2\n"
expect_error "box line out of format fails" "*expected 'bbox = *" {eco_list_marker_nets block $work/nospace.rpt $work/conflicts.txt 1}
write_file $work/cut.rpt "violation type: Short\n\tsrcs: net:a net:b\n"
expect_error "report cut inside a marker fails" "*ends inside a marker" {eco_list_marker_nets block $work/cut.rpt $work/conflicts.txt 1}
write_file $work/order.rpt "\tsrcs: net:a net:b\nviolation type: Short\n"
expect_error "line out of order fails" "*expected 'violation type:'*" {eco_list_marker_nets block $work/order.rpt $work/conflicts.txt 1}

# clearing: every listed net's wire is destroyed once; a name that matches no
# net fails
set ::destroyed {}
namespace eval odb {}
proc odb::dbWire_destroy {wire} { lappend ::destroyed $wire }
foreach n {held_net new_net n_near1 n_far} {
  object "net:$n" "if {\$method eq {getWire}} { return wire:$n }"
}
write_file $work/list.txt "held_net\nnew_net\nheld_net\nn_near1\n"
expect "listed nets cleared once each" [eco_clear_listed_nets block $work/list.txt] 3
expect "their wires destroyed" [lsort $::destroyed] {wire:held_net wire:n_near1 wire:new_net}
write_file $work/unknown.txt "held_net\nno_such_net\n"
expect_error "unknown net fails" "eco route: no net no_such_net from *" {eco_clear_listed_nets block $work/unknown.txt}

if {$misses > 0} {
  puts "eco markers test: $misses misses"
  exit 1
}
puts "eco markers test: all passed"
