# Netlist of the placed design

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place.odb

# Write the netlist without physical-only cells, for the equivalence check
write_verilog $build_dir/place.v
