# p2pc_slice views for the top: abstract and timing model of the placed or routed slice

# VIEW_STAGE is place (the default) or route, and the session holds one corner of the kit
# (KIT_CORNER), because with several loaded every view would get the slow clock-to-output.
source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
set corner [string tolower $kit_corner]
set folder [file join $build $stage]
switch $stage {
  place { read_db [file join $folder placed.odb] }
  route {
    read_db [file join $folder $design.odb]
    set ::clock_tree_built 1
  }
  default { error "no views of stage $stage" }
}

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

if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
}
write_timing_model -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
