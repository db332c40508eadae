source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PROBE_DB)
read_corners slow
read_constraints
set_wire_models
estimate_parasitics -placement

set_max_transition $::env(PROBE_LIMIT) [current_design]
report_check_types -max_slew -violators > $::env(PROBE_REPORT)
