# cyllene_p2pc stepping A1: STATUS[9] as a sticky fenced bit, wired from spare cells on the final A0
# database, so that only metal and vias change

source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow common routing.tcl]
set folder [file join $build a1]
file mkdir $folder
read_db [file join $build eco $design.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source [file join $root flow eco spares.tcl]

# Flop of a register of the RTL, which keeps its name in the netlist behind a suffix of synthesis
proc register_inst {name} {
  global block registers
  if {![info exists registers]} {
    set registers [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
      }
    }
  }
  if {![dict exists $registers $name]} {
    error "a1: no register $name"
  }
  return [dict get $registers $name]
}

global_route -start_incremental
find_spares

# Sticky fenced bit
# The A0 netlist keeps the flag's p2pc_sticky_next as a module, whose cells compute not reset,
# and the flag, and not clear, and the event, from four nets that enter them. Repair may have
# left the reset in either sense. The module's output is cut, and four spare gates compute the A1
# state from the flop's QN, which is not the flag:
#   reset low in reset:   idle = not (event or not (QN or clear)),  next = reset and not idle
#   reset high in reset:  idle = not (event or (not QN and not clear)),  next = not (reset or idle)
set flop [register_inst u_reg_block.fenced_seen]
set seen_low [[$flop findITerm QN] getNet]
set cells {}
foreach inst [$block getInsts] {
  if {[string match u_reg_block.u_fenced_next/* [string map {\\ ""} [$inst getName]]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "a1: no cells of u_reg_block.u_fenced_next; the A0 netlist must keep p2pc_sticky_next as a module"
}
set reset_levels [dict create]
foreach entry [reset_tree u_core_reset] {
  dict set reset_levels [[lindex $entry 0] getName] [lindex $entry 1]
}
set ports [next_state_ports $cells $seen_low]
set roles [dict create]
foreach input [dict get $ports inputs] {
  lassign $input net value from_flop
  if {$from_flop} {
    dict set roles seen $net
  } elseif {[dict exists $reset_levels [$net getName]]} {
    dict set roles reset [list $net $value]
  } elseif {$value} {
    dict set roles event $net
  } else {
    dict set roles clear $net
  }
}
if {[dict size $roles] != 4 || [llength [dict get $ports inputs]] != 4} {
  error "a1: the fenced flag's next-state cells do not take reset, flag, clear and event: [lmap input [dict get $ports inputs] {list [[lindex $input 0] getName] {*}[lrange $input 1 2]}]"
}
lassign [dict get $roles reset] reset reset_low
set next [dict get $ports next]
cut_next $next

# Every gate is taken nearest the flop, so that all come from the spare group beside it, whose
# gates are a NAND2, a NOR2, two inverters, an AOI22, an OAI22 and an AND2. Taken near their inputs'
# drivers, they came from three groups on T41's database, and each x1 NOR2 took about 100 ps into
# its 15 to 25 um wire, so that setup missed by 24.6 ps. The AOI22 with its A pins joined is the
# event's first gate.
set point [centre $flop]
set event [dict get $roles event]
set clear [dict get $roles clear]
if {$reset_low} {
  set keep [spare_gate NOR2 fenced_keep [list $seen_low $clear] "" $point]
  set idle [spare_gate AOI22 fenced_idle [list $event $event $keep $keep] "" $point]
  set busy [spare_gate INV fenced_busy [list $idle] "" $point]
  spare_gate AND2 fenced_next [list $reset $busy] $next $point
} else {
  set flag [spare_gate INV fenced_flag [list $seen_low] "" $point]
  set no_clear [spare_gate INV fenced_no_clear [list $clear] "" $point]
  set idle [spare_gate AOI22 fenced_idle [list $event $event $flag $no_clear] "" $point]
  spare_gate NOR2 fenced_next [list $reset $idle] $next $point
}

# Route the touched nets again
# Each touched net loses its wires and is routed anew, tie nets included, whose wires still reach
# the pins that they no longer drive.
route_nets_again [dict values $touched] [file join $folder drc.rpt] -verbose 1
detailed_route -check_only -output_drc [file join $folder drc.rpt]
set violations [router_violations [file join $folder drc.rpt]]
set opens [check_wiring]

# Outputs
write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
write_verilog -remove_cells $filler_masters [file join $folder $design.v]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $folder $design.spef]
read_spef [file join $folder $design.spef]

# Report of the change
set gates 0
set channel [open [file join $folder a1_eco.rpt] w]
puts $channel "cells used"
foreach inst $used {
  lassign [centre $inst] x y
  puts $channel [format "  %-28s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  if {![[$inst getMaster] isSequential]} {
    incr gates
  }
}
puts $channel "nets touched"
foreach name [lsort [dict keys $touched]] {
  puts $channel "  $name"
}
close $channel
tee -file [file join $folder a1_eco.rpt] -append [list report_checks -path_delay max -through [get_nets [$next getName]] -digits 1]
tee -file [file join $folder a1_eco.rpt] -append [list report_checks -path_delay min -through [get_nets [$next getName]] -digits 1]

set channel [open [file join $folder $design.summary] w]
puts $channel "gates $gates"
puts $channel "flops 0"
puts $channel "nets_touched [dict size $touched]"
puts $channel [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $channel [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $channel "router_violations $violations"
puts $channel "opens $opens"
close $channel
puts [exec cat [file join $folder $design.summary]]

# A change is at most 30 gates besides its flops.
if {$gates > 30} {
  error "a1: $gates gates, more than 30"
}
