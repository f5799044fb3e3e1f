# Timing by mode of a saved stage

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {floorplan scan_swap power pins place scan_stitch}} { set ::clock_tree_built 1 }
read_db $build_dir/$stage.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl

# Take the wires that the stage has
if {$stage in {route eco final}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Every endpoint and port must be constrained
check_setup -verbose

set report_file $build_dir/[expr {$stage eq "place" ? "" : "${stage}_"}]timing_$mode.txt
set report [open $report_file w]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $report [format "mode %s wns_ps %.1f tns_ps %.1f" $mode $wns $tns]
if {$stage ne "place"} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "mode %s corner %s setup_ps %.1f hold_ps %.1f" $mode $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}
close $report
puts [format "timing: %s worst setup slack %.1f ps, total %.1f ps" $mode $wns $tns]

# Worst endpoints and paths of the mode, across all path groups
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report_file
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report_file
