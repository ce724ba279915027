# p2pc_slice routing: global route, repair on its wires, detailed route, fill and extracted timing

source [file join [file dirname [info script]] setup.tcl]
set folder [file join $build route]
file mkdir $folder
set start [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "clocked"}]
switch $start {
  clocked { read_db [file join $build clock clocked.odb] }
  global { read_db [file join $folder global.odb] }
  default { error "no routing step $start" }
}
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set block [ord::get_db_block]

# Global route and repair on its wires
# The route stops on overflow, so a saved global stage has none; the tracks over the adjusted
# capacity are kept for the summary.
if {$start eq "clocked"} {
  tee -variable global_log [list global_route -congestion_report_file [file join $folder congestion.rpt]]
  set overflow [adjusted_overflow $global_log]
  estimate_parasitics -global_routing
  puts [format "global route: worst slack %.1f ps, hold %.1f ps before repair" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  # Slew and load limits keep a margin on global routes, which the extracted wires used up
  # on the scan enable tree.
  global_route -start_incremental
  repair_design_scan_free -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "global route: worst slack %.1f ps, hold %.1f ps after repair" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  save_stage $folder global
  set channel [open [file join $folder global.overflow] w]
  puts $channel $overflow
  close $channel
} else {
  set channel [open [file join $folder global.overflow]]
  set overflow [string trim [read $channel]]
  close $channel
}

# Antennas
# The kit's LEF has no antenna rules, so the check finds nothing to repair; it still runs so that
# a kit with rules would show them here.
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]

# Detailed route
set drc_report [file join $folder drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -verbose 1
set violations [router_violations $drc_report]

# Fill
# Plain fillers of each threshold voltage, since a gap takes the implant of its neighbours. The
# decap cells are left out, because they hold M1 shapes that could meet the router's pin access.
filler_placement $fill_cells
check_placement -verbose
save_stage $folder $design
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [file join $folder $design.v]

# Extracted timing
# The database and DEF are written first, because extraction drops the router's patches. The
# constraints are read again on the extracted wires, so that the port delays count from the
# mean arrival that sign-off will find.
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
read_sdc $sdc
report_stage $folder routed extracted [dict merge [dict create overflow 0 adjusted_overflow_tracks $overflow \
  antenna_violations $antennas router_violations $violations unrouted_nets [unrouted_nets]] \
  [clock_arrival_figures ss] [corner_slacks]]
tee -file [file join $folder routed.rpt] -append {report_clock_skew}
tee -file [file join $folder routed.rpt] -append {report_clock_latency -clock clk}
