# Route guides of a stage

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "grt"}]

# Write the guides that the global route left in the database
read_db $build_dir/$stage.odb
write_guides $build_dir/$stage.guide
puts "guides: $build_dir/$stage.guide written"
