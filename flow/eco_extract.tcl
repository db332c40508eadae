# usage: EXTRACT_DB=route.odb EXTRACT_SPEF=routed.spef openroad -exit flow/eco_extract.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
