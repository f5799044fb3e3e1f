# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Tie the scan pins low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# Replace each plain flop by the scan flop of its Vt, keeping its name
# TAP flops have an asynchronous clear, which no scan flop has, so they stay.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Keep repair off the tie net, which the stitching replaces
$tie_net setDoNotTouch 1

set kept [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFASRHQN}]]
puts "scan swap: $swapped flops now SDFHx1, $kept TAP flops with asynchronous clear kept"

save_stage scan_swap
