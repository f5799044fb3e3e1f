# Functional mode

set clk_period 889
set pclk_period 5000
set tck_period 40000
set tester_clock 0
source [file join [file dirname [info script]] clocks.sdc]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Macro read data comes from the arrays, not the test pattern
set_case_analysis 0 [get_ports test_mode]

set patch_budget 355
set batch_budget 445
set apb_budget [expr {0.45 * $pclk_period}]
set scan_budget [expr {0.40 * $clk_period}]
source [file join [file dirname [info script]] interfaces.sdc]
