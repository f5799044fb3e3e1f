# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pins

# Route within the signal layers from the start
set_routing_layers -signal M2-M7 -clock M4-M7

# Thin out the logic in the gap between the index buffers
# The gap carries the batch pins and both index buffers' buses, whose tracks do not
# shrink with the die, so global placement holds the cells there to a lower density.
# The blockage reaches both macros' edges: with a micrometre left free at each end,
# cells packed under the north buffer's lower corner, where its pin wires turn into
# the gap, and three vertical edges there overflowed (run record route-7).
# The blockage goes again before legalization, which would not place taps under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [[$block findInst u_index0.u_macro] getBBox]
set south [[$block findInst u_index1.u_macro] getBBox]
set gap_density 50
set gap_box [list [expr {[$north xMin] / double($dbu) - 10.0}] [expr {[$south yMax] / double($dbu)}] \
  [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {[$north yMin] / double($dbu)}]]
set gap_blockage [create_blockage -region $gap_box -max_density $gap_density]
puts [format "place: cells in the index gap (%.2f %.2f) to (%.2f %.2f) held to %d%% density" {*}$gap_box $gap_density]

# Spread for timing and routes
# A density of 0.65 leaves room near the macros for the clock tree and for the
# hold buffers that the macro inputs need.
global_placement -timing_driven -routability_driven -density 0.65
odb::dbBlockage_destroy $gap_blockage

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
