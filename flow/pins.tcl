# Pin placement

source [file join [file dirname [info script]] setup.tcl]
load_stage power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# Ports of a bus, ordered by bit
proc bus {name} {
  set ports [lmap bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {![regexp "^${name}\\\[(\\d+)\\\]\$" $port -> bit]} continue
    list $bit $port
  }]
  if {![llength $ports]} { error "pins: no port matches ${name}\[*\]" }
  lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }
}

# Spread ports evenly along a whole edge, cycling through the layers
# Pins keep 5 um from the corners, where the other edge's pins arrive.
proc spread {edge layers ports} {
  set corner 5.0
  set length [expr {$edge in {left right} ? $::die_h : $::die_w}]
  set step [expr {($length - 2 * $corner) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$corner + ($index + 0.5) * $step}]
    switch $edge {
      left { set location [list 0 $along] }
      right { set location [list $::die_w $along] }
      bottom { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" [llength $ports] $edge $step]
}

# Patch input on the west edge
spread left {M4 M6} [list hs_valid hs_ready {*}[bus hs_data]]

# Batch output on the east edge
spread right {M4 M6} [list ds_valid ds_ready {*}[bus ds_data] {*}[bus ds_vcount] {*}[bus ds_vtag] ds_vfirst ds_vlast \
  {*}[bus ds_handle] {*}[bus ds_icount] {*}[bus ds_itag] ds_ifirst ds_ilast ds_ilines]

# Scan, TAP, APB, clocks and resets on the south edge
# The core clock and reset sit near the middle, between the APB inputs and outputs.
spread bottom {M5} [list {*}[bus scan_in] scan_en test_mode tck trst_n tms tdi tdo \
  pclk presetn psel penable pwrite {*}[bus paddr] {*}[bus pwdata] clk rst_n \
  {*}[bus prdata] pready pslverr {*}[bus scan_out]]

# Every port must have a place
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} { error "pins: not placed: $unplaced" }

save_stage pins
