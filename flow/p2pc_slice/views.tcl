# p2pc_slice views for the top: abstract and timing model of the placed slice

source [file join [file dirname [info script]] setup.tcl]
set folder [file join $build place]
read_db [file join $folder placed.odb]

# The model is written from the constraints without driving cells, because it would
# otherwise count the clock port's driver into every arc.
set channel [open $sdc]
set constraints [read $channel]
close $channel
set view_sdc [file join $folder view.sdc]
set channel [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $view_sdc
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
write_timing_model -library_name ${design}_ss [file join $folder ${design}_ss.lib]
