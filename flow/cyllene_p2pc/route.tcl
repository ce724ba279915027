# cyllene_p2pc routing: global route with repair, detailed route, then checks, outputs and
# timing on extracted parasitics

# Each step is a session of its own that saves its database, so a change starts again from
# the step it touches: ROUTE_STEP=global, detail or finish.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] bumps.tcl]
source [file join $root flow common routing.tcl]
set folder [file join $build route]
set step $::env(ROUTE_STEP)
switch $step {
  global { read_db [file join $build clock clocked.odb] }
  detail { read_db [file join $folder global.odb] }
  finish { read_db [file join $folder routed.odb] }
  default { error "no routing step $step" }
}
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set slice_delay [slice_insertion_delay [dict get [lindex $block_views 0] lib] \
  [file join $slice_placed p2pc_slice_ss.lib]]
set regions [clock_regions]
file mkdir $folder

# The platform gives M8 and M9 no resistance, and they carry only power; these are the
# extraction rules' figures, so that the drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

proc report_slack {folder name} {
  set channel [open [file join $folder $name.summary] w]
  puts $channel "stage $name"
  puts $channel [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $channel [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $channel [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  close $channel
  puts [exec cat [file join $folder $name.summary]]
}

if {$step eq "global"} {

# Global route
# The route must end without overflow, so congestion stops the step here.
global_route -congestion_report_file [file join $folder congestion.rpt] -verbose
estimate_parasitics -global_routing
report_slack $folder global_before_repair

# Repair on global-route parasitics
# Setup only: these parasitics put the far leaves of the clock trees up to 180 ps late,
# where extraction puts them within 65 ps, and hold repair on them added buffers that the
# routed layout did not need and that cost setup on the invalidation inputs (-295 ps). Hold
# is repaired behind the tree on placement estimates, and on extracted wires in the ECO.
repair_design_scan_free
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join $folder congestion.rpt] -verbose
estimate_parasitics -global_routing
report_clock_regions [file join $folder global.regions] $regions $slice_delay

# Fillers and decaps go in before the detailed route, because decaps added after it can
# break the spacing to its wires.
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage $folder global
tee -file [file join $folder global.rpt] {report_checks -path_delay max -group_path_count 10 -digits 1}
tee -file [file join $folder global.rpt] -append {report_checks -path_delay min -group_path_count 5 -digits 1}
report_slack $folder global
exit
}

if {$step eq "detail"} {

# Detailed route
# ASAP7's technology LEF states no antenna rules, so there is nothing for a diode to repair;
# the check after the route shows that it stays so.
detailed_route -output_drc [file join $folder drc.rpt] -verbose 1
set violations [router_violations [file join $folder drc.rpt]]
puts "route: $violations violations after detailed route"

# Nets that the router leaves in a violation lose their wires and are routed again, up to twice.
# T37's route ended with one M2 short between two signal nets in the north strip.
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set channel [open [file join $folder drc.rpt]]
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $channel]]]
  close $channel
  set nets [lmap name $names {
    set net [$block findNet [string range $name 4 end]]
    expr {$net ne "NULL" ? $net : [continue]}
  }]
  global_route -start_incremental
  set violations [route_nets_again $nets [file join $folder drc.rpt] -verbose 1]
  puts "route: $violations violations after rerouting [llength $names] nets, round $round"
}
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
puts "route: $antennas antenna violations"
save_stage $folder routed
exit
}

# Checks
set opens [check_wiring]
set unrouted [unrouted_nets]
detailed_route -check_only -output_drc [file join $folder drc.rpt]
set violations [router_violations [file join $folder drc.rpt]]
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
check_placement -verbose

# Outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
write_verilog -remove_cells $filler_masters [file join $folder $design.v]
bump_sources [file join $folder power_sources.toml] $bump_pitch $bump_edge $bump_pad $bump_feed_share

# Timing at SS on extracted parasitics
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $folder $design.spef]
read_spef [file join $folder $design.spef]
report_clock_regions [file join $folder $design.regions] $regions $slice_delay
set report [file join $folder $design.rpt]
file delete $report
foreach command {
  report_design_area
  report_cell_usage
  {report_tns}
  {report_wns}
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 5 -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_clock_skew}
} {
  tee -file $report -append $command
}
report_slack $folder $design
set channel [open [file join $folder $design.summary] a]
puts $channel "opens $opens"
puts $channel "unrouted_nets $unrouted"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
