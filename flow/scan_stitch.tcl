# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 24
set stripe_height 2.7
set lockup_distance 60.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set out_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# Collect the scan flops by clock domain
# TAP flops keep their asynchronous clear and no scan flop has one, so they stay off the chains.
set flops {}
set by_name {}
foreach inst [$block getInsts] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} { error "scan stitch: [$inst getName] is clocked from '$domain'" }
  lassign [center $inst] x y
  dict set flops $inst [list $domain $x $y]
  dict set by_name [regsub {\$.*$} [plain_name $inst] ""] $inst
}
puts "scan stitch: [dict size $flops] scan flops"

# Pair each synchronizer's first stage with its second
# The first stage then feeds only the second, in shift as in function, and never ends a chain.
set follower {}
dict for {name inst} $by_name {
  if {[regexp {^(.*)\.meta(\[\d+\])?$} $name -> base bit]} {
    set partner "$base.q$bit"
  } elseif {[regexp {^(.*)\.meta_n$} $name -> base]} {
    set partner "$base.sync_n"
  } else {
    continue
  }
  if {![dict exists $by_name $partner]} { error "scan stitch: no second stage $partner for $name" }
  dict set follower $inst [dict get $by_name $partner]
}
set followers [dict values $follower]
puts "scan stitch: [dict size $follower] synchronizer stages kept in pairs"

# Order each domain along row stripes, alternating direction
# APB flops lead, because the APB logic sits near the scan pins on the south edge,
# so the whole scan path crosses between clocks once.
set order {}
foreach domain {pclk clk} {
  set entries {}
  dict for {inst info} $flops {
    lassign $info flop_domain x y
    if {$flop_domain ne $domain || $inst in $followers} continue
    lappend entries $inst $x $y
  }
  set keyed [lmap {inst x y} $entries {
    set stripe [expr {int($y / $stripe_height)}]
    list [expr {$stripe * 10000.0 + ($stripe % 2 ? 5000.0 - $x : $x)}] $inst
  }]
  set keyed [lsort -real -index 0 $keyed]
  foreach entry $keyed {
    set inst [lindex $entry 1]
    lappend order $inst
    if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
  }
}
if {[llength $order] != [dict size $flops]} { error "scan stitch: ordered [llength $order] of [dict size $flops] flops" }

# Cut the order into chains whose lengths differ by one flop at most
set total [llength $order]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * $total / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Move a pair that a cut would split into the chain before, giving its last other flop to the next
for {set k 0} {$k < $chain_count - 1} {incr k} {
  set chain [lindex $chains $k]
  set last [lindex $chain end]
  if {![dict exists $follower $last]} continue
  set next [lindex $chains [expr {$k + 1}]]
  set moved [lindex $chain end-1]
  if {[dict exists $follower $moved] || $moved in $followers} { error "scan stitch: cannot keep the pair of $last whole" }
  lset chains $k [list {*}[lrange $chain 0 end-2] $last [lindex $next 0]]
  lset chains [expr {$k + 1}] [list $moved {*}[lrange $next 1 end]]
}
if {[dict exists $follower [lindex $chains end end]]} { error "scan stitch: the last chain ends on a first stage" }

# Free the scan pins from their ties
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] in {SI SE}} { $iterm disconnect }
}
set scan_en [[$block findBTerm scan_en] getNet]

# Stitch each chain, with a lockup latch where the clock changes or the step is long
# The latch opens while the launching clock is low, so the capture edge downstream
# sees data held for half a cycle after the launch.
set listing [open $build_dir/scan_chains_stitched.txt w]
set lockups 0
set longest_step 0.0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set source [[$block findBTerm "scan_in\[$k\]"] getNet]
  set names {}
  set chain_lockups 0
  set previous ""
  foreach inst $chain {
    set latch ""
    if {$previous ne ""} {
      lassign [dict get $flops $previous] from_domain x1 y1
      lassign [dict get $flops $inst] to_domain x2 y2
      set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set pair [expr {[dict exists $follower $previous] && [dict get $follower $previous] eq $inst}]
      if {!$pair && ($from_domain ne $to_domain || $step > $lockup_distance)} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$chain_lockups"]
        $latch setLocation [expr {round(($x1 + $x2) / 2 * $dbu)}] [expr {round(($y1 + $y2) / 2 * $dbu)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $source
        set source [odb::dbNet_create $block "scan_lockup_${k}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $source
        lappend names [plain_name $latch]
        incr chain_lockups
      } elseif {$step > $longest_step} {
        set longest_step $step
      }
    }
    [$inst findITerm SI] connect $source
    [$inst findITerm SE] connect $scan_en
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${k}_[llength $names]"]
      [$inst findITerm QN] connect $source
    }
    lappend names [plain_name $inst]
    set previous $inst
  }

  # Drive the scan output port from its own buffer, in place of the RTL's tie
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && ![$other isInputSignal] && [[$other getMTerm] getSigType] eq "SIGNAL"} { incr used } }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$k"]
  lassign [center $previous] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net

  puts $listing "$k [llength $chain] $chain_lockups [join $names { }]"
  incr lockups $chain_lockups
}
close $listing
set lengths [lmap chain $chains { llength $chain }]
puts [format "scan stitch: %d chains of %d to %d flops, %d lockup latches, longest step without one %.1f um" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups $longest_step]

# Remove the scan tie once nothing uses it
if {[llength [$tie_net getITerms]] == 1} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
  odb::dbInst_destroy $tie
}
global_connect

# Put a buffer behind each input port that meets logic or a register
# Sign-off wants a buffer at every port that switches. dont_touch keeps repair
# from taking the buffers out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered} continue
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "scan stitch: $port_buffers input ports buffered"

# Buffer the scan enable and the scan paths, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set fanout 0
foreach iterm [$scan_en getITerms] { incr fanout }
puts "scan stitch: scan_en drives $fanout pins after buffering"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage scan_stitch
