# Static drop of the supply grid, fed at the bumps

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
load_stage $stage
set block [ord::get_db_block]

# Take the parasitics of the stage's wires
if {$stage in {route eco final}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Switch a fifth of the inputs and of the register outputs each cycle
# The sustained maximum-factor stream keeps the lanes and the batcher busy every
# cycle, so this stands above the workload's mean activity.
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2}]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
report_power

# Feed each rail at its own bumps, one 16 um pad each
set bump_pad 16.0
set voltage [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 0.7}]
foreach net {VDD VSS} {
  set sources [open $build_dir/ir_$net.vsrc w]
  set bumps [open $build_dir/bumps.csv]
  gets $bumps
  while {[gets $bumps line] >= 0} {
    lassign [split $line ,] bump_net x y
    if {$bump_net eq $net} { puts $sources "$x, $y, $bump_pad, [expr {$net eq "VDD" ? $voltage : 0.0}]" }
  }
  close $bumps
  close $sources
  analyze_power_grid -net $net -vsrc $build_dir/ir_$net.vsrc -voltage_file $build_dir/ir_$net.csv
}
