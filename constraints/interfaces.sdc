# Ports and crossings

# Board-side drivers and loads
# The hand-off timing view leaves the driver to the integrating level.
if {![info exists block_view] || !$block_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Output transitions
# The first cell beyond each output is timed by the engine for the edge of its own
# BUFx4 driver, so every output keeps its transition within 60 ps.
set_max_transition 60 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set tap_clock [at_mean_arrival tck]

# Patch input
set patch_inputs [get_ports {hs_valid hs_data[*]}]
set_input_delay {*}$core_clock -max $patch_budget $patch_inputs
set_input_delay {*}$core_clock -min 0 $patch_inputs
set_output_delay {*}$core_clock -max $patch_budget [get_ports hs_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hs_ready]

# Batch output
set batch_outputs [get_ports {ds_valid ds_data[*] ds_vcount[*] ds_vtag[*] ds_vfirst ds_vlast ds_handle[*]
  ds_icount[*] ds_itag[*] ds_ifirst ds_ilast ds_ilines}]
set_input_delay {*}$core_clock -max $batch_budget [get_ports ds_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ds_ready]
set_output_delay {*}$core_clock -max $batch_budget $batch_outputs
set_output_delay {*}$core_clock -min 0 $batch_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# TAP
set tap_budget [expr {0.40 * $tck_period}]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

# Scan and test controls
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets, timed from the clock of the domain that each one clears first
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_input_delay {*}$tap_clock 0 [get_ports trst_n]

# Bound each reset from its pin to its synchronizers and clears by one core period, because the pins are asynchronous.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
# Skip hold from the reset pins, whose edges follow no clock.
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# Core and APB crossings, unless one tester clock times both
if {!$tester_clock} {
  # Bound snapshot data by a core period, because the APB side samples it while the handshake holds it.
  set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # Bound configuration data and requests by a core period, because the core samples them while the handshake holds them.
  set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # The layout mode keeps hold on these paths, because the test modes time both clocks from one tester clock.
  if {![info exists crossing_hold] || !$crossing_hold} {
    # Skip hold on the snapshot handshake, whose far end samples it asynchronously.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # Skip hold on the configuration handshake, whose far end samples it asynchronously.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  }
}

# Core and TAP crossings
# Bound BIST status by a core period, because the TAP captures it while the handshake holds it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Bound the BIST request by a core period, because the core samples it while the handshake holds it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Skip hold on the BIST status handshake, whose far end samples it asynchronously.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Skip hold on the BIST request handshake, whose far end samples it asynchronously.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
