# cyllene_p2pc views for integration: abstract, timing model and parasitics of the final top

# VIEW_DB names the database and VIEW_FOLDER the folder for the views. The session holds one
# corner of the kit (KIT_CORNER, else SS), because with several loaded every view would get the
# slow clock-to-output. SLICE_VIEWS gives the slice views of the same stepping.
set kit_corners [list [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]]
source [file join [file dirname [info script]] setup.tcl]
set corner [string tolower $kit_corner]
set folder [file normalize $::env(VIEW_FOLDER)]
file mkdir $folder
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# The model is written from the constraints without driving cells, because it would
# otherwise count the input ports' driver into every arc.
set channel [open $sdc]
set constraints [read $channel]
close $channel
set view_sdc [file join $folder view_$corner.sdc]
set channel [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $channel $line
  }
}
close $channel

# The constraints follow the extraction, so that their port delays count from the mean
# arrival on the extracted wires. The kit has one set of extraction rules, so the parasitics
# are the same at every corner, and each corner's session writes them under its own name.
set spef [file join $folder ${design}_$corner.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_spef $spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
}
write_timing_model -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
file delete $view_sdc
