# Power by group over the workload window

source [file join [file dirname [info script]] setup.tcl]

# Load the final layout in functional mode
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Extract the wires, or read the parasitics that another run extracted
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power_split: parasitics from $::env(POWER_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "power_split: parasitics extracted for timing"
}
set_propagated_clock [all_clocks]

# Read the toggle density (per second) and duty of each pin in the window
# The file is read as data, one set command a line, and never sourced.
set activity_file $::env(POWER_ACTIVITY)
set stream [open $activity_file]
set entries 0
while {[gets $stream line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  set activity([subst -nocommands -novariables $name]) [list $density $duty]
  incr entries
}
close $stream
puts "power_split: $entries activities read from $activity_file"
if {$entries == 0} { error "power_split: no activity in $activity_file" }

# Annotate every pin and input port that the window saw
# The window's densities are per second, and the command takes them per nanosecond.
set_cmd_units -time ns
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {![info exists activity($name)]} continue
  lassign $activity($name) density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
puts "power_split: $annotated pins annotated, $missing without an activity"
if {$annotated < $entries / 2} { error "power_split: fewer than half of the activities match a pin" }

# Report the groups
report_power -digits 6

# List every cell's power, for the breakdown by unit and class
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
  puts "power_split: cells listed in $::env(POWER_INSTANCES)"
}
