# Clock trees and repair behind them

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_stitch

# Estimate clock wires on M5, where the trees run
# The platform's clock estimate is 51 ohm/um, well above M5's 19, and would
# make the builder buffer the trunks far too often.
set_wire_rc -clock -layer M5

# Build the trees for clk, pclk and tck
# The macros hang on the register tree, each behind its wrapper's clock gate.
# The skew bound keeps the port registers near the mean arrival that the port
# budgets count from. Behind the bank gates a leaf holds 32 to 64 flip-flops, so the
# builder may take the smaller clock buffers there.
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 \
  -max_sink_slew 50 -apply_ndr root_only
report_clock_skew

# Bring flops of one leaf together on their chains
source [file join [file dirname [info script]] scan_reorder.tcl]

# Take the port budgets from the tree, then repair at both corners
# Ports count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15 -setup_margin 5
detailed_placement
check_placement -verbose

save_stage cts

# Report the tree and the slack at each corner
report_clock_skew
report_clock_latency
report_corners cts
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
