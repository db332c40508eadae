source [file join [file dirname [info script]] setup.tcl]

# one corner per session, so that each view carries its own delays
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set stage $::env(VIEW_STAGE)
# the views go beside the databases unless a folder of their own is named
# (the provisional views of an earlier stage)
set views $build
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
  file mkdir $views
}

read_db $build/$stage.odb
read_libraries $kit_corner

# clocks are propagated once the tree stands, and the port budgets then
# count from the mean register arrival with these parasitics
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $platform/setRC.tcl
# clock wires at M5's 19 ohm/um, as the tree and router stages estimate them;
# the platform's 51 ohm/um put a view from the tree stage about 40 ps over
# the routed slice's clock latency
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  estimate_parasitics -placement
}
read_constraints $::env(SDC_FILE)

write_timing_model -library_name rps_slice_$corner -cell_name rps_slice $views/rps_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rps_slice.lef
}
