# cyllene_p2pc placement: global placement, spares, scan chains, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_nets.tcl]
source [file join [file dirname [info script]] reset.tcl]
source [file join [file dirname [info script]] regions.tcl]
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

# Global placement
# The floorplan's regions hold the transport, register-port and invalidation flops in place
# through global placement. They go as soon as it ends, because the legalizer keeps every cell
# outside a group out of its region: repair's buffers on the nets of those flops were thrown
# out of the north strip to the west column and back (placed WNS -1,128 ps with the regions
# kept through repair, +30 ps without).
if {$start eq "floorplan"} {
  global_placement -timing_driven -density $density
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  save_stage $folder global
}

# A chain's last flop drives its scan output port, which makes it one of the port registers
# whose clock arrivals sign-off holds within 5% of the period of their mean. The chain therefore
# ends on its westmost flop of the ungated tree, nearest the scan ports, and never on the first
# stage of a synchronizer. A flop behind a clock gate arrives with its gate's branch: the chains
# had ended on flops of the read data stage, whose gate serves 32 flops over 413 um, 44 and 47 ps
# after the mean at FF (sign-off run 19). Without an ungated flop the chain keeps its order.
proc scan_end_ungated {chain pattern clock_net} {
  set ungated [dict create]
  foreach net [ungated_clock_nets $clock_net] {
    dict set ungated [$net getName] 1
  }
  set last -1
  set last_x 0.0
  set index 0
  foreach flop $chain {
    set net [[$flop findITerm CLK] getNet]
    set x [lindex [inst_centre $flop] 0]
    if {$net ne "NULL" && [dict exists $ungated [$net getName]] && ![regexp $pattern [$flop getName]] \
        && ($last < 0 || $x < $last_x)} {
      set last $index
      set last_x $x
    }
    incr index
  }
  if {$last < 0} {
    puts "scan: no ungated flop in a chain of [llength $chain] on [$clock_net getName]"
    return [scan_avoid_sync_end $chain $pattern]
  }
  set flop [lindex $chain $last]
  puts [format "scan: chain ends on %s at %.1f um, %d flops from the end" [$flop getName] $last_x \
    [expr {[llength $chain] - 1 - $last}]]
  return [concat [lreplace $chain $last $last] [list $flop]]
}

# Spares and scan chains
# Chains 0 to 7 come out of the slices and go on through the top's clk flops; chain 8
# holds the reg_clk flops. Each runs from east to west, towards the scan ports on the west
# edge. Spare flops are clocked by clk, but the groups are spread over the flops of both
# clocks.
if {$start in {floorplan global}} {
  set core_flops [scan_flops_of_clock clk]
  set register_flops [scan_flops_of_clock reg_clk]
  set sites [spare_sites [concat $core_flops $register_flops] $spare_pitch $spare_reach]
  set gates_per_group [spare_gates_per_group $sites $spare_share $spare_growth $spare_flops $spare_least_gates]
  set spare_flop_list [insert_spares $sites $spare_gates $gates_per_group $spare_flops \
    [port_net clk] [port_net scan_en] TIELOx1_ASAP7_75t_R]

  set chains [scan_order_sweeps [concat $core_flops $spare_flop_list] $scan_chains $scan_column]
  set chain_index 0
  foreach chain $chains {
    set head [$block findNet "slice_scan_out_$chain_index"]
    set chain [scan_end_ungated $chain $sync_first_stage [port_net clk]]
    set length [scan_stitch $chain $head "scan_out\[$chain_index\]" $scan_out_buffer]
    puts "scan: chain $chain_index, slices then $length flops"
    incr chain_index
  }

  set chain [lindex [scan_order_sweeps $register_flops 1 $scan_column] 0]
  set chain [scan_end_ungated $chain $sync_first_stage [port_net reg_clk]]
  set length [scan_stitch $chain [port_net "scan_in\[8\]"] "scan_out\[8\]" $scan_out_buffer]
  puts "scan: chain 8 of $length flops"

  # The scan output buffers stand at their pins on the west edge, so that the wire from a chain's
  # last flop, which may lie far inside the die, is the flop's net and gets repair's buffers. Next
  # to the flop, the buffer drove 350 um to its pin (589 ps of slew, top layout run T24).
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set buffer [$block findInst "scan_out_buffer_[regsub -all {[\[\]]} [$bterm getName] _]"]
      set box [$bterm getBBox]
      $buffer setLocation [expr {[$box xMax] + 1000}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  reset_tree rst_n $reset_buffer $reset_step $reset_group_reach
  save_stage $folder scan
}

# Repair and legalization
# Setup repair sizes and buffers only, so every logic cone stays as synthesized for the
# equivalence check; the slack before it is logged to show what the wires alone cost.
direct_port_nets $port_buffer
puts "placement: [buffer_ports $port_buffer {clk reg_clk}] other ports buffered"
estimate_parasitics -placement
repair_design_scan_free
detailed_placement
estimate_parasitics -placement
puts [format "placement: worst slack after repair_design %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
optimize_mirroring

# Flops within reach of the spares
# Repair and legalization can carry a flop away from every spare group after the groups went in:
# a register-port flop ended 48 um from the nearest one, in the port band (T37). Such a flop goes
# to its nearest group, where legalization gives it a site.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend members $group [inst_centre $inst]
  }
}
set centres [lmap points [dict values $members] {
  list [mean_of [lmap point $points {lindex $point 0}]] [mean_of [lmap point $points {lindex $point 1}]]
}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(S?DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set point [inst_centre $inst]
  set nearest [lindex [lsort -real -index 0 [lmap centre $centres {list [point_distance $point $centre] $centre}]] 0]
  if {[lindex $nearest 0] > $spare_reach} {
    lassign [lindex $nearest 1] x y
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    incr moved
    puts [format "placement: %s moved %.1f um to its nearest spare group" [$inst getName] [lindex $nearest 0]]
  }
}
if {$moved > 0} {
  detailed_placement
}

check_placement -verbose
save_stage $folder placed
report_stage $folder placed
