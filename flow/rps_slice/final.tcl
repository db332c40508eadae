source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/eco.odb
read_corner_libraries
source [file join [file dirname [info script]] .. vt_swap.tcl]

# threshold swaps on the extracted wires
# In r22 the ECO met setup on its own timing, and the routed wires of the nets
# that it changed left one endpoint at -6.4 ps at SS. The swaps mend such a
# miss without moving a wire.
exec env EXTRACT_DB=$build/eco.odb EXTRACT_SPEF=$build/final_eco.spef \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. eco_extract.tcl] >@ stdout 2>@ stderr
set corners {slow typical fast}
foreach corner $corners {
  read_spef -corner $corner $build/final_eco.spef
}
read_tree_constraints
report_worst_slack -max -digits 1
set swapped [vt_swap_setup slow 5.0 20.0 3 $build/final_eco.spef $corners read_tree_constraints]
puts "threshold swaps: $swapped"
report_worst_slack -max -digits 1
file delete $build/final_eco.spef

# filler
# Plain fillers only, in both Vt flavours so that each gap takes its
# neighbours' implant. Decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# parasitics
# The kit's extraction rules hold one process corner, so every timing corner
# gets the same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final_$corner.spef
}
file delete rps_slice.totCap
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
read_tree_constraints

report_stage final
