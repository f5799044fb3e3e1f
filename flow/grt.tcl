# Global routing and repair on its routes

source [file join [file dirname [info script]] setup.tcl]
load_stage cts

# Route globally on M2 to M7, clocks on M4 and above
# M8 and M9 carry power alone, and M1 is left to pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Hold back less of M4, which carries the macros' pin banks
# The banks have a pin on every M4 track, so with a quarter of M4 held back the
# router could not bring each pin its own M4 wire and lifted the rest to M6. At the
# smaller die a tenth still left the gcells in front of the index buffers' pin
# edges one track over, so only a twentieth is held back.
set_global_routing_layer_adjustment M4 0.05

# Hold back a tenth of M6, where the wires into the index buffers' first pins go
# With M4's pin banks full, the wires that turn round the north buffer's lower corner
# into its pins come in on M6, and with a quarter of M6 held back the last columns
# there were one track short; 0.15 moved the edge to the west ports (run record route-8).
set_global_routing_layer_adjustment M6 0.10

# Hold back a tenth of M5 and M7, the upper vertical layers
# At the north index buffer's lower corner every vertical track of the column beside it
# is taken by the wires that turn up into the buffer's pins, while M5 and M7 carry about
# a fifth of their tracks over the die; the run records give the settings tried.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# Repair on the global routes at both corners, then route the changes again
global_route -start_incremental
estimate_parasitics -global_routing
report_corners "grt before repair"
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_incremental.rpt

# Repair antennas on the global routes
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7 and stays for a change of kit.
repair_antennas -ratio_margin 20
check_antennas

save_stage grt

estimate_parasitics -global_routing
report_corners grt
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
