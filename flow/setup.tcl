# Flow setup

set design tess_expander
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Timing views of each corner, with the RVT buffers for the board-side driver alone
# Stages that repair hold load the fast corner beside the slow one. The macros
# have one typical view, which serves both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  foreach macro $macro_masters {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}

# Cells that repair may not take
# The fractional-drive cells (*xp*: NAND2xp5, AOI21xp5, HB1xp67 and the like) are
# free to repair: sizing down on paths with slack (spent on area in load_stage) and
# hold padding with the delay cells took about 480 um2 of cells off the layout of
# route-7's netlist, and their pins routed without a router marker (run record
# route-9). Synthesis still maps without them.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}

# Load a stage's database and the layout constraints
# Behind the clock tree the port budgets count from the registers' mean arrival.
proc load_stage {stage} {
  if {$stage ni {floorplan scan_swap power pins place scan_stitch}} { set ::clock_tree_built 1 }
  read_db $::build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  # Slack beyond the repair's margin goes to area and power
  set_opt_config -spend_slack 1
  source $::platform/setRC.tcl
  # The platform leaves the supply-only layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Save a stage for the router (database) and for other tools (DEF)
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $::build_dir/$stage.odb and .def"
}

# Worst setup and hold slack and setup TNS at each loaded corner
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set tns [expr {[catch {sta::total_negative_slack -max -scene $name} value] ? "n/a" : [format %.1f $value]}]
    puts [format "%s: %s setup %.1f ps, tns %s ps, hold %.1f ps" $stage $name \
      [sta::worst_slack -max -scene $name] $tns [sta::worst_slack -min -scene $name]]
  }
}
