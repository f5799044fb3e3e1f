# Clock insertion delay and skew by mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set stage $::env(CLOCK_STAGE)
set report_file $::env(CLOCK_REPORT)
read_db $build_dir/$stage.odb
read_sdc constraints/$mode.sdc

# Drop the derates, which would otherwise add to the skew
unset_timing_derate
source $platform/setRC.tcl

# Extracted parasitics where the stage has them, else estimates
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} elseif {[string match *route* $stage] || [string match *final* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
set_propagated_clock [all_clocks]

# Fanout of each clock port shows whether a tree was built
set report [open $report_file w]
puts $report "stage $stage mode $mode parasitics $parasitics"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"]
  puts $report "clock $name port_fanout [llength $sinks]"
}
close $report

# Latency and skew at the registers, in ps
report_clock_latency -digits 2 >> $report_file
report_clock_skew -digits 2 >> $report_file
puts "clock report: $mode on $stage written to $report_file"
