# Layout mode

set clk_period 889
set pclk_period 5000
set tck_period 40000
set tester_clock 0
source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode off, because the wrappers' test patterns run on the 10 ns capture clock, not at core speed.
set_case_analysis 0 [get_ports test_mode]

# Repair hold between the core and APB clocks as in scan shift and capture, where one tester clock drives both.
set crossing_hold 1

# Scan enable stays free, so that its tree and the shift paths get built and repaired with the rest.
set patch_budget 355
set batch_budget 445
set apb_budget [expr {0.45 * $pclk_period}]
set scan_budget [expr {0.40 * $clk_period}]
source [file join [file dirname [info script]] interfaces.sdc]
