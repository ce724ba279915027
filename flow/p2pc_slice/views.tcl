# p2pc_slice views for the top: abstract and timing model of the placed or routed slice

# VIEW_STAGE is place (the default) or route, and the session holds one corner of the kit
# (KIT_CORNER, else SS), because with several loaded every view would get the slow
# clock-to-output.
set kit_corners [list [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]]
source [file join [file dirname [info script]] setup.tcl]
set ::south_margin 0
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

# On the routed slice the constraints follow the extraction, so that their port delays count
# from the mean arrival on the extracted wires.
if {$stage eq "place"} {
  read_sdc $view_sdc
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
}
write_timing_model -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
