# Scan shift mode

set clk_period 10000
set pclk_period 10000
set tck_period 40000
set tester_clock 1
source [file join [file dirname [info script]] clocks.sdc]

# Chains shift, clock gates are open and macro enables are held low
set_case_analysis 1 [get_ports scan_en]
# Macro read data is the test pattern of the wrapper inputs
set_case_analysis 1 [get_ports test_mode]

set patch_budget [expr {0.40 * $clk_period}]
set batch_budget [expr {0.40 * $clk_period}]
set apb_budget [expr {0.40 * $pclk_period}]
set scan_budget [expr {0.40 * $clk_period}]
source [file join [file dirname [info script]] interfaces.sdc]
