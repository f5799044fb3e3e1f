# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
load_stage grt

# Route on the signal layers in detail
# M1 serves pin access alone: a wire on it beside a cell's V0 breaks the deck's rule
# that V0 has M1's width (V0.M1.AUX.3).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

save_stage route

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners route
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
