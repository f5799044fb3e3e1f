# Routing congestion of the placed design

source [file join [file dirname [info script]] setup.tcl]
load_stage place

# Route globally on the signal layers and report overflow
# The scan tie net is left out, since stitching replaces it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -skip_large_fanout_nets 10000 -congestion_report_file $build_dir/congestion.rpt
