# Netlist of a layout stage for simulation

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/$::env(STAGE).odb
write_verilog $::env(STAGE_NETLIST)
puts "netlist: $::env(STAGE) written to $::env(STAGE_NETLIST)"
