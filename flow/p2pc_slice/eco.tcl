# p2pc_slice ECO on the routed database: repair on extracted wires, then an incremental reroute

source [file join [file dirname [info script]] setup.tcl]
set folder [file join $build eco]
file mkdir $folder
read_db [file join $build route $design.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]

# The constraints are read again on the extracted wires, so that the port delays count from the
# mean arrival that sign-off will find.
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $sdc
puts [format "eco: worst slack %.1f ps, hold %.1f ps before repair" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design_scan_free -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Nets of every cell that is new, moved or resized lose their wires, so the router connects
# them afresh rather than from pins that are no longer where the wires end.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets routed again"

# Reroute and fill
set drc_report [file join $folder drc.rpt]
set violations [route_nets_again [dict values $touched] $drc_report -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1]
filler_placement $fill_cells
check_placement -verbose
save_stage $folder $design
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [file join $folder $design.v]

# Extracted timing
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $sdc
report_stage $folder eco extracted [dict merge [dict create nets_rerouted [dict size $touched] \
  router_violations $violations unrouted_nets [unrouted_nets]] [clock_arrival_figures ss] [corner_slacks]]
tee -file [file join $folder eco.rpt] -append {report_clock_skew}
