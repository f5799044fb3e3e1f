# Synthesis of tess_expander

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Read the slow corner, LVT first, then SLVT, then the macros
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The RVT buffers are read only for the board-side driver of the constraints
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Keep to cells with a scan twin and to sizes that route
set_dont_use {*_ASAP7_75t_R}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4* DFFLQ* DFFLQN* DHL* DLL* SDF*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers keep their names and stay, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn trst_n}
set_thread_count 4

read_rtl -top tess_expander {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
report_results
write_netlist $out_dir/tess_expander.v

# Record cells and area
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set report [open $out_dir/area.txt w]
puts $report "cells $cell_count"
puts $report "cell_area [format %.2f $cell_area]"
puts $report "macro_area [format %.2f $macro_area]"
close $report
puts "synthesized: $cell_count cells, [format %.1f $cell_area] um2 of cells, [format %.1f $macro_area] um2 of macros"
report_cell_usage
report_checks -path_count 3
