# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# Size the core for 56% standard-cell utilization, taps and end caps included
# Scan flops replace the plain flops after this step. The clock tree, hold buffers,
# repair and the taps add 7.7% to the scan netlist's cells, net of what repair takes
# back by sizing down (14,574 um2 with taps on 13,527 in run record route-9), so the
# core is sized for the final cells.
set utilization 0.56
set growth 1.077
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

# Take a planned final cell area instead, for an outline trial ahead of the netlist
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
  set final_cells $::env(FLOORPLAN_CELL_AREA)
  puts [format "floorplan: planned final cells %.0f um2, given for a trial" $final_cells]
}
set core_area [expr {$final_cells / $utilization + $macro_area}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, planned %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $scan_delta $final_cells $macro_area $core_area]

# Derive the die from the core area
# The die is the outline that the engine sees, so it is 1.6:1 to the manufacturing
# grid, and the rows fill it less an equal margin on each side. The row count
# whose core comes nearest the utilization is taken, and lowered while the die
# exceeds the specification's area.
set site_width 0.054
set row_height 0.270
set core_space 2.16
set limits [open signoff/tess_expander.limits.toml]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> die_area_max]} {
  error "floorplan: the limits hold no die_area_um2 goal"
}
close $limits
proc outline {rows} {
  set die_h [expr {$rows * $::row_height + 2 * $::core_space}]
  set die_w [expr {round($::aspect * $die_h * 1000) / 1000.0}]
  set sites [expr {int(floor(($die_w - 2 * $::core_space) / $::site_width + 1e-6))}]
  list $die_w $die_h $sites [expr {$rows * $::row_height * $sites * $::site_width}]
}
set estimate [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set best_miss Inf
for {set count [expr {$estimate - 20}]} {$count <= $estimate + 20} {incr count} {
  set miss [expr {abs([lindex [outline $count] 3] - $core_area)}]
  if {$miss < $best_miss} {
    set best_miss $miss
    set rows $count
  }
}
lassign [outline $rows] die_w die_h sites
puts [format "floorplan: the utilization gives %d rows, a die of %.3f x %.3f um (%.0f um2)" $rows $die_w $die_h [expr {$die_w * $die_h}]]
while {$die_w * $die_h > $die_area_max} {
  incr rows -1
  lassign [outline $rows] die_w die_h sites
  puts [format "floorplan: %d rows for a die within %.0f um2" $rows $die_area_max]
}
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2, %.4f:1), core %d rows of %d sites (%.3f x %.3f um)" \
  $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}] $rows $sites $core_w $core_h]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_w}] [expr {$core_space + $core_h}]]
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
    exact { return $value }
    default { set steps [expr {round($steps)}] }
  }
  expr {$steps * $step}
}

proc put_macro {inst x y orient {snap_x near} {snap_y near}} {
  set x [expr {round(($::core_x + [snap $x $::site_width $snap_x]) * $::dbu) / double($::dbu)}]
  set y [expr {round(($::core_y + [snap $y $::row_height $snap_y]) * $::dbu) / double($::dbu)}]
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
# Their pins face west, to the index packer. Their pin edges and their edges
# toward the middle of the east side lie on the global router's grid of 0.57 um
# gcells from the die origin, because a gcell that a macro edge cuts loses the
# tracks of its blocked part, and the wires that turn round the edge overflowed it.
# Macro origins also snap to the 0.048 um M4 grid in y, so a horizontal edge lies on
# both grids only every 4.56 um.
set gcell 0.57
proc grid_line {value step toward} {
  set lines [expr {$toward eq "up" ? ceil($value / $step - 1e-6) : floor($value / $step + 1e-6)}]
  expr {$lines * $step}
}
set index_ne [find_macro u_index0]
set index_se [find_macro u_index1]
lassign [macro_size $index_ne] index_w index_h
set row_step [expr {8 * $gcell}]
set index_x [expr {[grid_line [expr {$core_x + $core_w - $edge_inset - $index_w}] $gcell down] - $core_x}]
set north_y [expr {[grid_line [expr {$core_y + $core_h - $index_h}] $row_step down] - $core_y}]
set south_y [expr {[grid_line [expr {$core_y + $index_h}] $row_step up] - $core_y - $index_h}]
put_macro $index_ne $index_x $north_y R0 exact exact
put_macro $index_se $index_x $south_y R0 exact exact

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

# Keep global placement out from behind the edge macros
# The ports behind a macro pulled parts of wide multiplexers into the strip between
# the macro's back and the edge, and their wires to the rest crossed the macro.
# Soft blockages leave the strips to port wiring and to the buffers that repair adds.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [$core xMin]
  set x2 [expr {[$box xMin] - round($halo * $dbu)}]
  if {[$box xMax] > [$core xMax] - round(($edge_inset + 1.0) * $dbu)} {
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set x2 [$core xMax]
  } elseif {[$box xMin] > [$core xMin] + round(($edge_inset + 1.0) * $dbu)} {
    continue
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  puts [format "floorplan: soft blockage behind %s from (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [expr {$x1 / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep global placement back from the macros' pin edges
# Every macro has a pin on each M4 track of its banks, so the wires into them fan
# out over the first few micrometres in front of the edge. The index buffers share
# one write-data bus, which runs along their pin edges from the packer between them,
# so their lanes are four times as deep and reach round the corners into the middle.
# At three times, the wires that turn round the north buffer's lower corner into
# its first pins still left the last columns one track short (run record route-7).
set pin_keepout 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set depth $pin_keepout
  set reach 0.0
  if {[lsearch -exact [list $index_ne $index_se] $inst] >= 0} {
    set depth [expr {4 * $pin_keepout}]
    set reach $depth
  }
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - round(($halo + $depth) * $dbu)}]
    set x2 [expr {[$box xMin] - round($halo * $dbu)}]
  } else {
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set x2 [expr {[$box xMax] + round(($halo + $depth) * $dbu)}]
  }
  set y1 [expr {max([$box yMin] - round($reach * $dbu), [$core yMin])}]
  set y2 [expr {min([$box yMax] + round($reach * $dbu), [$core yMax])}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# Cut rows around the macros and add taps
# ASAP7 asks for a tap within 30 um along each well, so 25 um steps leave margin.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
