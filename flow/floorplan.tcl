# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# Size the core for 56% standard-cell utilization
# Scan flops replace the plain flops after this step, and the clock tree, hold
# buffers and repair add about a tenth, so the core is sized for the final cells.
set utilization 0.56
set growth 1.10
set aspect 1.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set scan_delta 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQNx* [$master getName]]} {
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
  }
}
set final_cells [expr {($cell_area + $scan_delta) * $growth}]
set core_area [expr {$final_cells / $utilization + $macro_area}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, planned %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $scan_delta $final_cells $macro_area $core_area]

# Snap the outline to whole rows and sites
set site_width 0.054
set row_height 0.270
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(round($rows * $row_height * $aspect / $site_width))}]
puts "floorplan: the utilization gives $rows rows of $sites sites"

# The outline is frozen with the RTL: 566 rows of 4,528 sites (a core of
# 244.51 x 152.82 um, a die of 248.83 x 157.14 um), which is what the lines
# above gave for the frozen netlist. The check below stops a netlist that
# would need another outline.
set frozen_rows 566
set frozen_sites 4528
if {abs($rows - $frozen_rows) > 6 || abs($sites - $frozen_sites) > 48} {
  error "floorplan: the netlist needs $rows rows of $sites sites, far from the frozen $frozen_rows rows of $frozen_sites"
}
set rows $frozen_rows
set sites $frozen_sites
set core_space 2.16
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f)" $core_w $core_h $core_x $core_y]

# Find each macro by its wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Snap a core-relative corner to the site grid, inward, and place the macro there
proc snap {value step toward} {
  set steps [expr {$value / $step}]
  switch $toward {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  expr {$steps * $step}
}

proc put_macro {inst x y orient {snap_x near} {snap_y near}} {
  set x [expr {$::core_x + [snap $x $::site_width $snap_x]}]
  set y [expr {$::core_y + [snap $y $::row_height $snap_y]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# Macro rules
# The pin edge of every macro is its west side in R0 and its east side in MY.
set edge_inset 15.0
set channel 14.0
set halo 1.0

# Patch store in the north-west, behind the input registers
# The halves face each other across one channel, which holds their shared
# address and the read register.
set store_lo [find_macro u_store_lo]
set store_hi [find_macro u_store_hi]
lassign [macro_size $store_lo] store_w store_h
set store_x $edge_inset
set store_y [expr {$core_h - $store_h}]
put_macro $store_lo $store_x $store_y MY up down
put_macro $store_hi [expr {$store_x + $store_w + $channel}] $store_y R0 up down
set store_right [expr {$store_x + 2 * $store_w + $channel}]

# Index buffers in the north-east and south-east, behind the output registers
# Their pins face west, to the index packer.
set index_ne [find_macro u_index0]
set index_se [find_macro u_index1]
lassign [macro_size $index_ne] index_w index_h
set index_x [expr {$core_w - $edge_inset - $index_w}]
put_macro $index_ne $index_x [expr {$core_h - $index_h}] R0 down down
put_macro $index_se $index_x 0.0 R0 down up

# Reuse-cache banks in the north-middle, beside the lanes
# Two columns face each other across one channel: banks 0 and 2 on the west,
# banks 1 and 3 on the east. Their backs meet the store's back with only the
# halos between, so that the index buffers' pins face the widest free region.
set reuse [lmap name {u_reuse0 u_reuse1 u_reuse2 u_reuse3} {find_macro $name}]
lassign [macro_size [lindex $reuse 0]] reuse_w reuse_h
set reuse_x [expr {$store_right + 2 * $halo}]
set reuse_top [expr {$core_h - $reuse_h}]
set reuse_low [expr {$core_h - 2 * $reuse_h}]
put_macro [lindex $reuse 0] $reuse_x $reuse_top MY up down
put_macro [lindex $reuse 1] [expr {$reuse_x + $reuse_w + $channel}] $reuse_top R0 up down
put_macro [lindex $reuse 2] $reuse_x $reuse_low MY up down
put_macro [lindex $reuse 3] [expr {$reuse_x + $reuse_w + $channel}] $reuse_low R0 up down
set index_room [expr {$index_x - ($reuse_x + 2 * $reuse_w + $channel)}]
if {$index_room < $channel} {
  error [format "floorplan: the index buffers' pins face only %.2f um" $index_room]
}

# Keep channel mouths clear of unrelated logic
# The channels open to the south. Soft blockages let repair put buffers there
# but keep global placement out, so that the channels' own wires get in.
set mouth 5.0
foreach {west east} [list $store_lo $store_hi [lindex $reuse 2] [lindex $reuse 3]] {
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y2 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set y1 [expr {$y2 - round($mouth * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "floorplan: soft blockage at the channel mouth from (%.3f %.3f) to (%.3f %.3f)" \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Cut rows around the macros and add taps
# ASAP7 asks for a tap within 30 um along each well, so 25 um steps leave margin.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
