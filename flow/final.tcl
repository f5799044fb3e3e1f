# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
load_stage eco
set block [ord::get_db_block]

# Fill every gap in the rows, keeping the taps
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Mend router markers that extraction in the repair rounds left behind
# The mending is the router's own step, in the hook that ROUTE_MEND_TCL names; it sets markers.
source $::env(ROUTE_MEND_TCL)
puts "final: $markers router markers left"
check_antennas

# Write the views before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Report size and slack
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} { incr fill } elseif {![[$inst getMaster] isBlock]} { incr cells }
}
puts "final: $cells cells, $fill fill cells"
report_design_area
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners final
