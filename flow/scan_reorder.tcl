# Scan chain reorder by clock leaf
# Sourced by the clock-tree stage once the trees are built. Each chain keeps
# its flops, its ends and its lockup latches. Between them, flops that share a leaf
# net of the tree are brought together, so that fewer shift steps cross from one
# leaf to another and need hold delay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_distance 60.0

proc reorder_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc reorder_step {from to} {
  lassign [reorder_center $from] x1 y1
  lassign [reorder_center $to] x2 y2
  expr {abs($x2 - $x1) + abs($y2 - $y1)}
}

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

# Order a stretch of units: keep its first and last, group the rest by leaf net
# Groups follow each other by the median of their stitched positions, and the
# members of a group keep their stitched order. Where that order would make a step
# longer than the lockup distance, the stretch is cut in two halves, each ordered
# the same way; the step where they meet is a step of the stitched chain. A stretch
# of fewer than six units that cannot be ordered stays as stitched.
set kept_parts 0
set split_parts 0
proc reorder_part {units} {
  set flat [concat {*}$units]
  if {[llength $units] < 6} {
    incr ::kept_parts
    return $flat
  }
  set inner [lrange $units 1 end-1]
  set groups {}
  set index 0
  foreach unit $inner {
    dict lappend groups [leaf_of [lindex $unit 0]] [list $index $unit]
    incr index
  }
  set keyed {}
  dict for {key members} $groups {
    set positions [lsort -integer [lmap member $members { lindex $member 0 }]]
    lappend keyed [list [lindex $positions [expr {[llength $positions] / 2}]] $members]
  }
  set new_units [list [lindex $units 0]]
  foreach group [lsort -integer -index 0 $keyed] {
    foreach member [lsort -integer -index 0 [lindex $group 1]] { lappend new_units [lindex $member 1] }
  }
  lappend new_units [lindex $units end]
  set candidate [concat {*}$new_units]
  set longest 0.0
  for {set i 1} {$i < [llength $candidate]} {incr i} {
    set longest [expr {max($longest, [reorder_step [lindex $candidate [expr {$i - 1}]] [lindex $candidate $i]])}]
  }
  if {$longest <= $::lockup_distance} { return $candidate }
  incr ::split_parts
  set half [expr {[llength $units] / 2}]
  concat [reorder_part [lrange $units 0 [expr {$half - 1}]]] [reorder_part [lrange $units $half end]]
}

# Find every listed element by its plain name
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# Read the chains as stitched
set listing [open $build_dir/scan_chains_stitched.txt]
set chains {}
while {[gets $listing line] >= 0} {
  if {[string trim $line] eq ""} continue
  lappend chains $line
}
close $listing

# Reorder the inside of each run of flops between the chain's ends and latches
set steps_before 0
set steps_after 0
set rewired 0
set dropped_buffers 0
set old_nets {}
set new_listing {}
foreach line $chains {
  set words [split $line " "]
  lassign $words k length lockups
  set names [lrange $words 3 end]
  set elements [lmap name $names {
    if {![dict exists $by_name $name]} { error "scan reorder: no instance $name on chain $k" }
    dict get $by_name $name
  }]

  # Cut the chain at its lockup latches
  set runs {}
  set run {}
  foreach inst $elements {
    if {[string match scan_lockup_* [string map {\\ ""} [$inst getName]]]} {
      lappend runs $run [list $inst]
      set run {}
    } else {
      lappend run $inst
    }
  }
  lappend runs $run

  set ordered {}
  foreach run $runs {
    if {[llength $run] < 6 || [string match scan_lockup_* [string map {\\ ""} [[lindex $run 0] getName]]]} {
      lappend ordered {*}$run
      continue
    }

    # Units: a synchronizer's two stages stay together
    set units {}
    for {set i 0} {$i < [llength $run]} {incr i} {
      set inst [lindex $run $i]
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp {\.meta(_n)?(\[\d+\])?\$} $name] && $i + 1 < [llength $run]} {
        lappend units [list $inst [lindex $run [incr i]]]
      } else {
        lappend units [list $inst]
      }
    }

    set candidate [reorder_part $units]
    if {[llength $candidate] != [llength $run]} { error "scan reorder: a stretch of chain $k lost elements" }
    set before 0
    set after 0
    for {set i 1} {$i < [llength $run]} {incr i} {
      if {[leaf_of [lindex $run [expr {$i - 1}]]] ne [leaf_of [lindex $run $i]]} { incr before }
      if {[leaf_of [lindex $candidate [expr {$i - 1}]]] ne [leaf_of [lindex $candidate $i]]} { incr after }
    }
    lappend ordered {*}$candidate
    incr steps_before $before
    incr steps_after $after
  }
  if {[llength $ordered] != [llength $elements]} { error "scan reorder: chain $k lost elements" }

  # Stitch the new order, each scan input from the element before
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set previous [lindex $ordered [expr {$i - 1}]]
    set inst [lindex $ordered $i]
    if {$previous eq [lindex $elements [expr {$i - 1}]] && $inst eq [lindex $elements $i]} continue
    if {[string match scan_lockup_* [string map {\\ ""} [$inst getName]]]} continue
    set source [[$previous findITerm [expr {[string match scan_lockup_* [string map {\\ "" } [$previous getName]]] ? "Q" : "QN"}]] getNet]
    if {$source eq "NULL"} { error "scan reorder: [$previous getName] drives no net" }
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $source} {
      $si disconnect
      $si connect $source
      lappend old_nets $old
      incr rewired
    }
  }
  lappend new_listing "$k $length $lockups [join [lmap inst $ordered { string map {\\ ""} [$inst getName] }] { }]"
}

# Take out buffers that only fed a scan input before the reorder
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped_buffers
    set net $input
  }
}

# Write the chains as they now stand
set listing [open $build_dir/scan_chains.txt w]
puts $listing [join $new_listing "\n"]
close $listing
puts [format "scan reorder: %d scan inputs rewired, %d buffers dropped, %d stretches cut in two, %d short stretches kept as stitched" \
  $rewired $dropped_buffers $split_parts $kept_parts]
puts [format "scan reorder: steps between leaf nets %d before, %d after" $steps_before $steps_after]
