# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pins

# Route within the signal layers from the start
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread for timing and routes
# A density of 0.65 leaves room near the macros for the clock tree and for the
# hold buffers that the macro inputs need.
global_placement -timing_driven -routability_driven -density 0.65

# Buffer long and heavy nets, mend setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage place
