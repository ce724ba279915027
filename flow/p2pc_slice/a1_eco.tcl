# p2pc_slice stepping A1: the round-robin lane arbiter of every bank, wired from spare cells on the
# routed A0 database, so that only metal and vias change

source [file join [file dirname [info script]] setup.tcl]
set folder [file join $build a1]
file mkdir $folder
read_db [file join $build route $design.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source [file join $root flow eco spares.tcl]

# Priority flops
# The A0 netlist keeps each bank's arbiter and its p2pc_priority_next as modules, so their cells
# carry the instance paths. The flop is the arbiter's priority_lane register, and the next-state
# cells compute not reset, and the priority, and the conflict term, from three nets that enter them.
proc bank_priorities {} {
  global block
  set banks [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_crossbar\.g_bank\[([0-9]+)\]\.u_arbiter/(.*)$} $name -> bank rest]} {
      continue
    }
    if {[string match priority_lane* $rest] && [[$inst getMaster] isSequential]} {
      dict set banks $bank flop $inst
    } elseif {[string match u_priority_next/* $rest]} {
      dict lappend banks $bank cells $inst
    }
  }
  if {[dict size $banks] == 0} {
    error "a1: no priority flop; the A0 netlist must keep p2pc_lane_arbiter and p2pc_priority_next as modules"
  }
  dict for {bank entry} $banks {
    if {![dict exists $entry flop] || ![dict exists $entry cells]} {
      error "a1: bank $bank lacks its priority flop or its next-state cells"
    }
  }
  return $banks
}

global_route -start_incremental
find_spares

# Round-robin in every bank
# The A0 next-state cells stay in place with their output cut. They take the reset, the priority
# p from the flop, and the conflict term c, and repair may have left the reset in either sense.
# Two spare gates compute the next priority:
#   reset high in reset:  next = not (reset or (QN xor c)), since QN is not p
#   reset low in reset:   next = reset_low and (p xor c)
set reset_levels [dict create]
foreach entry [reset_tree u_reset_sync] {
  dict set reset_levels [[lindex $entry 0] getName] [lindex $entry 1]
}
set banks [bank_priorities]
set timed_nets {}
dict for {bank entry} $banks {
  set flop [dict get $entry flop]
  set priority_low [[$flop findITerm QN] getNet]
  set ports [next_state_ports [dict get $entry cells] $priority_low]
  set roles [dict create]
  foreach input [dict get $ports inputs] {
    lassign $input net value from_flop
    if {$from_flop} {
      dict set roles priority [list $net $value]
    } elseif {[dict exists $reset_levels [$net getName]]} {
      dict set roles reset [list $net $value]
    } elseif {$value} {
      dict set roles conflict $net
    }
  }
  if {[dict size $roles] != 3 || [llength [dict get $ports inputs]] != 3} {
    error "a1: next-state cells of bank $bank do not take reset, priority and conflict: [lmap input [dict get $ports inputs] {list [[lindex $input 0] getName] {*}[lrange $input 1 2]}]"
  }
  lassign [dict get $roles reset] reset reset_low
  lassign [dict get $roles priority] priority priority_high
  set conflict [dict get $roles conflict]
  set next [dict get $ports next]
  cut_next $next

  if {!$reset_low} {
    set turn_low [spare_gate XOR2 bank${bank}_turn_low [list $priority_low $conflict]]
    spare_gate NOR2 bank${bank}_priority_next [list $reset $turn_low] $next
  } elseif {$priority_high} {
    set turn [spare_gate XOR2 bank${bank}_turn [list $priority $conflict]]
    spare_gate AND2 bank${bank}_priority_next [list $reset $turn] $next
  } else {
    error "a1: bank $bank has its reset low in reset and no net of p"
  }
  lappend timed_nets [$next getName]
}

# Route the touched nets again
# Each touched net loses its wires and is routed anew, tie nets included, whose wires still reach
# the pins that they no longer drive.
set violations [route_nets_again [dict values $touched] [file join $folder drc.rpt] \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1]
set opens [check_wiring]

# Outputs
save_stage $folder $design
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [file join $folder $design.v]

# Report of the change, on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
read_sdc $sdc
set gates 0
set flops 0
set channel [open [file join $folder a1_eco.rpt] w]
puts $channel "cells used"
foreach inst $used {
  lassign [centre $inst] x y
  puts $channel [format "  %-28s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  if {[[$inst getMaster] isSequential]} {
    incr flops
  } else {
    incr gates
  }
}
puts $channel "nets touched"
foreach name [lsort [dict keys $touched]] {
  puts $channel "  $name"
}
close $channel
foreach net $timed_nets {
  tee -file [file join $folder a1_eco.rpt] -append [list report_checks -path_delay max -through [get_nets $net] -digits 1]
}

set channel [open [file join $folder $design.summary] w]
puts $channel "banks [dict size $banks]"
puts $channel "gates $gates"
puts $channel "flops $flops"
puts $channel "nets_touched [dict size $touched]"
puts $channel [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $channel [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $channel "router_violations $violations"
puts $channel "opens $opens"
puts $channel "unrouted_nets [unrouted_nets]"
close $channel
puts [exec cat [file join $folder $design.summary]]

# A change is at most 30 gates besides its flops.
if {$gates > 30} {
  error "a1: $gates gates, more than 30"
}
