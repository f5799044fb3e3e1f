# Idle power: the clock running and no patch in flight

source [file join [file dirname [info script]] setup.tcl]

# Load the final layout in functional mode
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set_propagated_clock [all_clocks]

# Take the switching of the idle window from the netlist simulation
# The dump's time step is a picosecond.
set from [expr {round($::env(IDLE_FROM_NS) * 1000)}]
set to [expr {round($::env(IDLE_TO_NS) * 1000)}]
read_vcd -scope tess_tb/dut -begin_time $from -end_time $to -nets $::env(IDLE_VCD)
puts [format "idle_power: window %.1f to %.1f ns of %s" $::env(IDLE_FROM_NS) $::env(IDLE_TO_NS) $::env(IDLE_VCD)]

report_power -digits 6
