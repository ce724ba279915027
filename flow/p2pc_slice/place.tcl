# p2pc_slice placement: global placement, spares, scan chains, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
set folder [file join $build place]
set start [expr {[info exists ::env(PLACE_FROM)] ? $::env(PLACE_FROM) : "floorplan"}]
switch $start {
  floorplan { read_db [file join $build floorplan floorplan.odb] }
  global { read_db [file join $folder global.odb] }
  scan { read_db [file join $folder scan.odb] }
  default { error "no placement step $start" }
}
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# Port registers under the north pins
# The fill and fence registers load from their ports through a clock gate each, whose enable is
# a port too. Held in a band under their pins, the registers hang on a short branch, so the gate
# is clocked close to the mean arrival rather than a whole tree's depth ahead of it.
proc hold_under_pins {name cells pins depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set xs [lmap pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set margin 5000
  set x_low [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
  set x_high [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
  set y_low [expr {[$core yMax] - int($depth * 1000)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts [format "placement: %d cells of %s held in %.1f to %.1f um, %.1f um deep" \
    [llength $cells] $name [expr {$x_low / 1000.0}] [expr {$x_high / 1000.0}] $depth]
}

# Global placement
if {$start eq "floorplan"} {
  hold_under_pins fill_band [get_cells fill_q*] [port_bits fill_data*] $port_band_depth
  hold_under_pins fence_band [get_cells fence_q*] [port_bits fence_data*] $port_band_depth
  global_placement -timing_driven -density $density

  # The bands have done their work once the registers stand in them. They are taken out, so
  # that legalization and repair may move a register a little past their edge.
  foreach name {fill_band fence_band} {
    set group [$block findGroup $name]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion $name]
  }
  save_stage $folder global
}

# Spares and scan chains
# Spare groups go where the flops are, after the first placement, so that every flop has
# one within reach. They are stitched with the other flops of their clock. The scan ports
# are on the north edge, so each chain runs down a strip of the slice and back up.
if {$start in {floorplan global}} {
  set flops [scan_flops_of_clock $scan_clock]
  set sites [spare_sites $flops $spare_pitch $spare_reach]
  set gates_per_group [spare_gates_per_group $sites $spare_share $spare_growth $spare_flops $spare_least_gates]
  set clock_net [port_net $scan_clock]
  set spare_flop_list [insert_spares $sites $spare_gates $gates_per_group $spare_flops \
    $clock_net [port_net scan_en] TIELOx1_ASAP7_75t_R]

  set chains [scan_order_loops [concat $flops $spare_flop_list] $scan_chains]
  set chain_index 0
  foreach chain $chains {
    set chain [scan_avoid_sync_end $chain $sync_first_stage]
    set length [scan_stitch $chain [port_net "scan_in\[$chain_index\]"] "scan_out\[$chain_index\]" BUFx2_ASAP7_75t_R]
    puts "scan: chain $chain_index of $length flops"
    incr chain_index
  }
  save_stage $folder scan
}

# Repair and legalization
# repair_design also builds the buffer tree of scan_en, which now reaches every flop.
# Setup repair sizes and buffers only, so every logic cone stays as synthesized for the
# equivalence check; the slack before it is logged to show what the wires alone cost.
# Ports that meet logic get a buffer of their own at the pin, because a port must meet a
# buffer or an inverter and no other cell.
puts "placement: [buffer_ports $port_buffer $scan_clock] ports buffered"
estimate_parasitics -placement
repair_design_scan_free -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
puts [format "placement: worst slack after repair_design %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
# At the default price of area the repair stopped at -53 ps while the rows still had room,
# so a percent of the period is bought for up to 20% of cell area.
set_opt_config -area_per_period 20
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
save_stage $folder placed
report_stage $folder placed
