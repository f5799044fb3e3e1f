# Hand-off views

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNERS)
set mode $::env(MODE)
set ::clock_tree_built 1
read_db $build_dir/final.odb

# Take the mode's constraints without the board-side driver
# The integrating level drives the ports with its own cells, and a driver left in
# the timing view would be counted twice at the top.
set ::block_view 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set out $build_dir/handoff
file mkdir $out
write_sdc -no_timestamp $out/tess_expander_$mode.sdc

# Write the timing view and parasitics of this corner alone
# With both corners loaded the fast view takes the slow clock-to-output.
if {$mode eq "func"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/tess_expander_$corner.spef
  write_timing_model -library_name tess_expander_$corner $out/tess_expander_$corner.lib
}

# Write the abstract and the netlist once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/tess_expander.lef
  write_verilog $out/tess_expander.v
}
puts "handoff: $mode views at the $corner corner in $out"
