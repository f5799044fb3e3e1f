# Hand-off views read back

set views $::env(HANDOFF_DIR)
set modes $::env(MODES)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "handoff_check: CORNERS names one corner, not '$corner'" }
set failures 0

# Load the message patterns that fail a step
set fault_patterns {}
foreach path $::env(HANDOFF_FAULTS) {
  set faults_file [open $path]
  foreach line [split [read $faults_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend fault_patterns $line }
  }
  close $faults_file
}
if {![llength $fault_patterns]} { error "handoff_check: no fault patterns in $::env(HANDOFF_FAULTS)" }

proc check {passed text} {
  puts "[expr {$passed ? "pass" : "FAIL"}] $text"
  if {!$passed} { incr ::failures }
  return $passed
}

proc finish {} {
  if {$::failures} {
    puts "handoff_check: $::failures checks failed at the $::corner corner"
    exit 1
  }
  puts "handoff_check: all passed at the $::corner corner"
}

# Run a step at the top level and fail it on an error or a fault message
# tee runs its command in the caller's frame, so the step goes through uplevel to
# leave the session's variables global.
proc step {text command} {
  set ::step_output ""
  set failed [catch {tee -variable ::step_output [list uplevel #0 $command]} message]
  set faults {}
  foreach line [split $::step_output \n] {
    foreach pattern $::fault_patterns {
      if {[regexp -- $pattern $line]} {
        lappend faults $line
        break
      }
    }
  }
  foreach line [lrange $faults 0 9] { puts "  found: $line" }
  if {$failed} { puts "  stopped: $message" }
  return [check [expr {!$failed && ![llength $faults]}] "$text ([llength $faults] fault lines)"]
}

# Count a list of names and show its first few
proc some {items label} {
  if {![llength $items]} { return "0 $label" }
  return "[llength $items] $label: [join [lrange $items 0 4]][expr {[llength $items] > 5 ? " ..." : ""}]"
}

# Compare two pin lists, each a dictionary of name and direction
proc same_pins {first_name first second_name second} {
  set missing [lmap pin [dict keys $first] {expr {[dict exists $second $pin] ? [continue] : $pin}}]
  set extra [lmap pin [dict keys $second] {expr {[dict exists $first $pin] ? [continue] : $pin}}]
  set turned [lmap pin [dict keys $first] {
    expr {[dict exists $second $pin] && [dict get $second $pin] ne [dict get $first $pin] ? $pin : [continue]}
  }]
  check [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "$second_name has the [dict size $first] pins of $first_name\
 ([some $missing missing], [some $extra extra], [some $turned "of another direction"])"
}

# Read the kit and the macros at one corner, as the integrating level does
puts "handoff_check: views in $views at the $corner corner"
if {![step "kit and macro views are read" [list source [file join [file dirname [info script]] setup.tcl]]]} { finish }

# Read the abstract
if {![step "abstract $design.lef is read" [list read_lef $views/$design.lef]]} { finish }
set master [[ord::get_db] findMaster $design]
if {![check [expr {$master ne "NULL" && $master ne ""}] "abstract holds MACRO $design"]} { finish }
check [expr {[$master getType] eq "BLOCK"}] "abstract $design is CLASS [$master getType]"
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# Read this corner's timing view of the block
set library_file $views/${design}_$corner.lib
if {![step "timing view [file tail $library_file] is read" [list read_liberty $library_file]]} { finish }
set cell [get_lib_cells -quiet */$design]
if {![check [expr {[llength $cell] == 1}] "timing view holds one cell $design"]} { finish }
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
same_pins "the abstract" $lef_pins "the timing view" $lib_pins
set arc_sets [$cell timing_arc_sets]
set arc_ends {}
foreach arc_set $arc_sets { dict set arc_ends [get_name [$arc_set to]] 1 }
set outputs [dict keys [dict filter $lib_pins value output]]
set timed_outputs [lmap pin $outputs {expr {[dict exists $arc_ends $pin] ? $pin : [continue]}}]
check [expr {[llength $arc_sets] > 0}] \
  "timing view has [llength $arc_sets] timing arc sets, reaching [llength $timed_outputs] of [llength $outputs] outputs"

# Link the final netlist against the cell and macro views
if {![step "netlist is read" [list read_verilog $views/$design.v]]} { finish }
if {![step "netlist links as $design" [list link_design $design]]} { finish }
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
set unresolved {}
dict for {name cell_master} $masters {
  if {[llength [get_lib_cells -quiet */$name]]} continue
  if {[$cell_master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical $name
  } else {
    lappend unresolved $name
  }
}
check [expr {![llength $unresolved]}] "every cell of the netlist has a timing view at $corner\
 ([dict size $masters] masters, [some $unresolved "without one"], [llength $physical] fill and tap cells that need none)"
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
same_pins "the abstract" $lef_pins "the netlist" $ports

# Read each mode's constraints on the netlist
foreach mode $modes {
  step "constraints of $mode read with every name matched" [list read_sdc -mode $mode $views/${design}_$mode.sdc]
  set_mode $mode
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  check [expr {[llength $clocks] > 0}] "$mode defines clocks $clocks"
}

# Read this corner's parasitics and list the drivers that have none
# A driver whose net has no load has no wire and no parasitics, as extraction
# leaves such nets out; every other listed driver fails.
step "parasitics ${design}_$corner.spef read with every name matched" [list read_spef $views/${design}_$corner.spef]
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set bare_loaded {}
set bare_unloaded 0
set unknown {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![regexp {^\S+$} $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} {
    lappend unknown $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} { lappend bare_loaded $name } else { incr bare_unloaded }
}
check [expr {[string length [string trim $annotation]] > 0}] "annotation report at $corner is not empty"
check [expr {![llength $unknown]}] "every driver that the report lists is a pin or port ([some $unknown others])"
check [expr {![llength $bare_loaded]}] "every driver with a load has parasitics at $corner\
 ([some $bare_loaded without], and $bare_unloaded drivers without a load have none)"

finish
