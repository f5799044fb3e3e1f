# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows, M5 and M6 straps spread the rails, M7 is a
# mesh between the signal layers and M8 and M9 carry power alone from the bumps.
# The M9 straps repeat ten times a bump pitch and sit so that every 16 um pad
# covers three straps of its own net. Straps of 1 um and wider need 1 um to the
# next one, so 1.44 um is the widest that the 2.5 um step between nets allows.
# An IR run at the first routed layout read 1.6% of drop on VDD at 94 mW with
# 1.6 um straps, against the 2.4% limit.
set bump_pitch 50.0
set pad_half 8.0
set strap_pitch [expr {$bump_pitch / 10}]
set strap_width 1.44
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set m9_offset [expr {fmod($bump_pitch / 2 - 0.75 * $strap_pitch - $core_x + $bump_pitch, $strap_pitch)}]
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Keep the M5 pairs out of the index buffers' last columns
# Every read and write wire of the north index buffer turns round its lower corner
# into the lane in front of its pin edge. A pair 1.2 um in front of that edge, and
# then one just inside it, held the columns there one track short in global routing
# (run record route-7). Each pair now stands 1.2 um inside the edge, over the macro,
# which leaves the lane's last columns and the macro's first their M5 tracks; the
# pair before it lies 4.2 um out in the lane.
set index_edge [expr {[[[$block findInst u_index0.u_macro] getBBox] xMin] / double($dbu)}]
set m5_pitch 5.4
set m5_offset [expr {fmod($index_edge + 1.2 - $core_x, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# Keep the M7 pairs off the index buffers' lanes
# Every read and write wire of the index buffers turns round their inner corners
# in the last columns of the lanes, and an M7 pair there held those columns one
# track short in global routing. Each pair now starts 70 nm inside the buffers'
# shared pin edge, past the 36 nm pin shapes, so the pair lies over the macro
# and the one before it at the lane's far side.
set m7_pitch 10.8
set m7_offset [expr {fmod($index_edge + 0.07 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins on M4 join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Fail on a supply pin left off its net or a grid piece left unjoined
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins} { error "power: $open_pins supply pins are not connected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bumps on a 50 um grid from the block origin, VDD and VSS alternating
# Each bump feeds the M9 straps of its net under its pad, at three heights, and
# these are the feed points that the drop analysis takes.
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set sources [open $build_dir/power_sources.toml w]
set bumps [open $build_dir/bumps.csv w]
puts $bumps "net,x_um,y_um"
foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  for {set column 0} {($column + 0.5) * $bump_pitch < $die_w} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_h} {incr row} {
      set bump_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      if {$bump_net ne $net_name} continue
      set x [expr {($column + 0.5) * $bump_pitch}]
      set y [expr {($row + 0.5) * $bump_pitch}]
      puts $bumps "$net_name,$x,$y"
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
          set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y_low [expr {[$box yMin] / double($dbu)}]
          set y_high [expr {[$box yMax] / double($dbu)}]
          if {abs($strap_x - $x) > $pad_half} continue
          foreach point_y [list [expr {$y - 6}] $y [expr {$y + 6}]] {
            if {$point_y < $y_low || $point_y > $y_high} continue
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  if {![llength $points]} { error "power: no M9 strap of $net_name lies under its bumps" }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "power: $net_name fed at [llength $points] points under its bumps"
}
close $sources
close $bumps

save_stage power
