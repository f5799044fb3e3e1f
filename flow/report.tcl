# Placed timing by mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
read_db $build_dir/place.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Every endpoint and port must be constrained
check_setup -verbose

set report_file $build_dir/timing_$mode.txt
set report [open $report_file w]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $report [format "mode %s wns_ps %.1f tns_ps %.1f" $mode $wns $tns]
close $report
puts [format "timing: %s worst setup slack %.1f ps, total %.1f ps" $mode $wns $tns]

# Worst endpoints and paths of the mode, across all path groups
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report_file
