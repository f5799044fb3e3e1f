# Setup slack at each flip-flop's data pin and at the inputs of the cell that drives it
# Reads a saved stage in the functional mode and writes, for each flip-flop, a line
# "flop D slack" and a line "flop pin net slack" for each input of its data-pin driver,
# with slow-corner slacks in ps, and a line "gate ENA gate slack lead flops" for each
# clock gate, whose enable slack is the gating check's and whose lead is the mean clock
# arrival at its flip-flops less the arrival at the gate. The clock-gating table takes an enable's slack from
# the driver inputs whose net the bank's bits share.

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {$stage in {route eco final}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Lead of a gate: mean clock arrival at its flip-flops less the arrival at its own clock pin
proc gate_lead {gate} {
  set arrivals {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} { return [list 0.0 0] }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  list [expr {$mean - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}] [llength $arrivals]
}

set out [open $::env(BANK_SLACK) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFFHQN* $master] && ![string match ICG* $master]} { continue }
  set name [$inst getName]
  if {[string match ICG* $master]} {
    puts $out [format "%s ENA gate %.1f %.1f %d" $name [get_property [get_pins "$name/ENA"] slack_max] \
      {*}[gate_lead $inst]]
    continue
  }
  set d_term [$inst findITerm D]
  if {$d_term eq "NULL"} { error "bank_slack: no D pin on $name" }
  puts $out [format "%s D - %.1f" $name [get_property [get_pins "$name/D"] slack_max]]
  set net [$d_term getNet]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { continue }
    set driver [$term getInst]
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      set pin [get_pins -quiet "[$driver getName]/[[$input getMTerm] getName]"]
      if {$pin eq ""} { continue }
      puts $out [format "%s %s %s %.1f" $name [[$input getMTerm] getName] [[$input getNet] getName] \
        [get_property $pin slack_max]]
    }
  }
  incr count
}
close $out
puts "bank_slack: $count flip-flops"
