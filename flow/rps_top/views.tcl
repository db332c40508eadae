source [file join [file dirname [info script]] setup.tcl]

# one corner per session, so that each view carries its own delays
set corner $::env(VIEW_CORNER)
read_db $build/final.odb
read_corners [list $corner]

# write_timing_model counts a port's driving cell into every arc, so the view
# is written from a copy of the SDC without set_driving_cell
set channel [open $::env(TOP_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if { [llength $kept] == [llength $lines] } {
  error "no set_driving_cell in $::env(TOP_SDC)"
}

# the views go beside the database unless a folder of their own is named
# (the flit revision's, which reads the frozen top)
set views $build
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views/views
set view_sdc $views/views/rps_top_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

write_timing_model -library_name rps_top_$corner -cell_name rps_top $views/rps_top_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/rps_top.lef
}
