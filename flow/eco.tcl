# Repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
load_stage route

# Repair the last setup, hold and limit misses on extracted wires, routing each round
# Rounds that lose slack or leave router markers are taken back.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
report_corners "eco before repair"
# The repair itself is the router's own step, in the hook that ROUTED_REPAIR_TCL names.
source $::env(ROUTED_REPAIR_TCL)
check_antennas

save_stage eco

extract_parasitics -for_timing {*}$extraction
report_corners eco
