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

# Rows of the pin banks of the macros that stand behind an edge
# A port in these rows would send its wire over the macro on M6 just where the
# bank's pin access, one pin on every M4 track, already climbs to M6.
proc pin_banks {edge} {
  set reach 20.0
  set dbu $::dbu
  set banks {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set gap [expr {$edge eq "left" ? [$box xMin] / double($dbu) : $::die_w - [$box xMax] / double($dbu)}]
    if {$gap > $reach} continue
    set rows [lsort -real [lmap iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}
    }]]
    set first [lindex $rows 0]
    set last $first
    foreach row [concat [lrange $rows 1 end] Inf] {
      if {$row - $last > 1.0} {
        if {$last - $first > 5.0} {
          lappend banks [list [expr {$first - 1.0}] [expr {$last + 1.0}]]
          puts [format "pins: %s edge keeps clear of %s's pins from %.2f to %.2f um" $edge [$inst getName] $first $last]
        }
        set first $row
      }
      set last $row
    }
  }
  return $banks
}

# Spread ports evenly along an edge outside the given rows, cycling through the layers
# Pins keep 5 um from the corners, where the other edge's pins arrive.
proc spread {edge layers ports {banks {}}} {
  set corner 5.0
  set length [expr {$edge in {left right} ? $::die_h : $::die_w}]
  set segments [list [list $corner [expr {$length - $corner}]]]
  foreach bank $banks {
    lassign $bank low high
    set segments [concat {*}[lmap segment $segments {
      lassign $segment start end
      if {$high <= $start || $low >= $end} {
        list $segment
      } else {
        set pieces {}
        if {$low > $start} { lappend pieces [list $start $low] }
        if {$high < $end} { lappend pieces [list $high $end] }
        set pieces
      }
    }]]
  }
  set free 0.0
  foreach segment $segments { set free [expr {$free + [lindex $segment 1] - [lindex $segment 0]}] }
  set step [expr {$free / [llength $ports]}]
  set index 0
  foreach port $ports {
    set offset [expr {($index + 0.5) * $step}]
    foreach segment $segments {
      lassign $segment start end
      if {$offset <= $end - $start} break
      set offset [expr {$offset - ($end - $start)}]
    }
    set along [expr {round(($start + $offset) * 1000) / 1000.0}]
    switch $edge {
      left { set location [list 0 $along] }
      right { set location [list $::die_w $along] }
      bottom { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge over %.1f um, %.3f um apart" [llength $ports] $edge $free $step]
}

# Patch input on the west edge
spread left {M4 M6} [list hs_valid hs_ready {*}[bus hs_data]] [pin_banks left]

# Batch output on the east edge
spread right {M4 M6} [list ds_valid ds_ready {*}[bus ds_data] {*}[bus ds_vcount] {*}[bus ds_vtag] ds_vfirst ds_vlast \
  {*}[bus ds_handle] {*}[bus ds_icount] {*}[bus ds_itag] ds_ifirst ds_ilast ds_ilines] [pin_banks right]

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
