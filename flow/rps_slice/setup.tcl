set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
file mkdir $build/reports

proc read_libraries {{corner SS}} {
  global platform macro_masters
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/$file
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# every power and ground pin of every instance must sit on VDD or VSS
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
  puts "supply pins: all connected"
}

# the SDC must read without a warning: one that names nothing stops the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc"
  }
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
