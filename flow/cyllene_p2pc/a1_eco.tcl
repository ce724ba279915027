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

# Spare cells
# A group is a tie-low cell whose net holds every input of its gates and the data input of its
# scan flops. A gate is free while it is kept from repair and its output drives nothing, and a
# flop while its output feeds only scan inputs.
proc cell_kind {inst} {
  regexp {^([A-Z]+[0-9]*?)x} [[$inst getMaster] getName] -> kind
  return $kind
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs alone, also behind the buffers that hold repair put into the chains
proc only_scan_loads {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    if {[cell_kind $load] ne "BUF" || ![only_scan_loads [[$load findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

proc find_spares {} {
  global block spare_gates spare_flops spare_groups
  set spare_gates [dict create]
  set spare_flops {}
  set spare_groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_TIELOW"} {
      continue
    }
    foreach output [$inst getITerms] {
      set tie [$output getNet]
      if {![$output isOutputSignal] || $tie eq "NULL"} {
        continue
      }
      set gates {}
      set flops {}
      foreach iterm [$tie getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        if {[[$load getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D" && [only_scan_loads [[$load findITerm QN] getNet]]} {
            lappend flops $load
          }
          continue
        }
        set free [expr {[$load isDoNotTouch] && $load ni $gates}]
        foreach pin [$load getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne $tie} {
            set free 0
          }
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            set free 0
          }
        }
        if {$free} {
          lappend gates $load
        }
      }
      # a tie net with no free gate is a constant of the logic, not a spare group
      if {[llength $gates] == 0} {
        continue
      }
      foreach gate $gates {
        dict lappend spare_gates [cell_kind $gate] $gate
      }
      lappend spare_flops {*}$flops
      dict set spare_groups [$tie getName] [list [centre $inst] [concat $gates $flops]]
    }
  }
  set count [llength $spare_flops]
  dict for {kind gates} $spare_gates {
    incr count [llength $gates]
  }
  puts "a1: $count free spare cells, [llength $spare_flops] of them flops"
}

proc take_nearest {cells point} {
  set best ""
  set best_distance 0
  foreach cell $cells {
    lassign [centre $cell] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1: no free spare cell left near $point"
  }
  return $best
}

# Wiring
set touched [dict create]
set used {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "a1: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "a1: net [$net getName] has no driver"
}

proc mean_point {points} {
  set xs 0
  set ys 0
  foreach point $points {
    lassign $point x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

# Pin order of the inputs of each kind of spare gate
set gate_pins {NAND2 {A B} NOR2 {A B} AND2 {A B} OR2 {A B} XOR2 {A B} INV {A} BUF {A}
  AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2} AO22 {A1 A2 B1 B2}}

# The free spare gate of the given kind nearest to a point, taken out of the free ones
proc take_gate {kind point} {
  global spare_gates
  if {![dict exists $spare_gates $kind]} {
    error "a1: no spare $kind"
  }
  set gate [take_nearest [dict get $spare_gates $kind] $point]
  dict set spare_gates $kind [lsearch -all -inline -not -exact [dict get $spare_gates $kind] $gate]
  return $gate
}

# A taken gate wired to its inputs, in pin order, driving a new net of the given name or the
# given net
proc wire_gate {gate name inputs {output ""}} {
  global block gate_pins used
  foreach pin [dict get $gate_pins [cell_kind $gate]] net $inputs {
    connect_pin $gate $pin $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block a1_$name]
  }
  connect_pin $gate Y $output
  lappend used $gate
  return $output
}

# One spare gate of the given kind nearest to a point: the given one, or else the mean of its
# inputs' drivers and, where it drives a net that has loads already, those loads
proc spare_gate {kind name inputs {output ""} {point ""}} {
  if {$point eq ""} {
    set points [lmap net [lsort -unique $inputs] {net_point $net}]
    if {$output ne ""} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
    set point [mean_point $points]
  }
  return [wire_gate [take_gate $kind $point] $name $inputs $output]
}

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

proc register_output {name} {
  return [[[register_inst $name] findITerm QN] getNet]
}

# Every net of the reset tree below a synchronizer, each with whether it is high in reset. The
# synchronizer's two terms are kept wires, and the tree starts at the gate that joins them, also
# where repair has put buffers behind either term.
proc reset_tree {synchronizer} {
  global block
  set bypass [$block findNet $synchronizer.bypass_term]
  set sync [$block findNet $synchronizer.sync_term]
  if {$bypass eq "NULL" || $sync eq "NULL"} {
    error "a1: no reset terms of $synchronizer"
  }
  set copies {}
  foreach term [list $bypass $sync] {
    set nets [list $term]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq "BUF"} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    lappend copies $nets
  }
  set root ""
  foreach net [lindex $copies 0] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[cell_kind $inst] ni {NOR2 OR2}} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] in [lindex $copies 1]} {
          set root $inst
        }
      }
    }
  }
  if {$root eq "" || [cell_kind $root] ni {NOR2 OR2}} {
    error "a1: the reset terms of $synchronizer meet in no NOR2 or OR2"
  }
  set level [expr {[cell_kind $root] eq "NOR2"}]
  set pending [list [list [[$root findITerm Y] getNet] $level]]
  set tree {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    lappend tree [list $net $level]
    foreach iterm [$net getITerms] {
      set kind [cell_kind [$iterm getInst]]
      if {[$iterm isInputSignal] && $kind in {BUF INV}} {
        lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {$kind eq "INV" ? !$level : $level}]]
      }
    }
  }
  return $tree
}

# Net of the reset tree nearest to a point, high in reset or, with high 0, low in reset
proc nearest_reset {synchronizer point {high 1}} {
  set best ""
  set best_distance 0
  foreach entry [reset_tree $synchronizer] {
    lassign $entry net level
    if {$level != $high} {
      continue
    }
    lassign [net_point $net] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1: no net of the reset tree of $synchronizer is [expr {$high ? "high" : "low"}] in reset"
  }
  return $best
}

global_route -start_incremental
find_spares

# Nets of the change
# Every register output is QN, the complement of the register. The statistics take each port's
# events from the second report stage of its slice, whose word is events1, events0, stray1,
# stray0, with fenced the top bit of an events word.
set event_bits 5
set fenced_low {}
foreach slice {0 1 2 3} {
  set pair {}
  foreach port {0 1} {
    lappend pair [register_output "u_transport.g_slice\[$slice\].report\[2\]\[[expr {2 + $event_bits * ($port + 1) - 1}]\]"]
  }
  lappend fenced_low $pair
}
set valid_low [register_output u_reg_port.access_valid]
set write_low [register_output u_reg_block.write]
set status_low [register_output u_reg_block.is_status]
set data9_low [register_output {u_reg_block.write_data[9]}]
set read9 [register_inst {u_reg_block.u_read_value.q[9]}]

# Any fenced verdict: a NAND of each slice's two ports beside its report stage, then a tree
set slice_fenced {}
foreach pair $fenced_low slice {0 1 2 3} {
  lappend slice_fenced [spare_gate NAND2 fenced_slice$slice $pair]
}
set west_none [spare_gate NOR2 fenced_none_west [lrange $slice_fenced 0 1]]
set east_none [spare_gate NOR2 fenced_none_east [lrange $slice_fenced 2 3]]
set fenced_any [spare_gate NAND2 fenced_any [list $west_none $east_none]]

# The sticky flop: the spare scan flop nearest to the register block's status decode, under the
# name of the RTL's register, so that checks that pair registers by name find it
set flop [take_nearest $spare_flops [centre [register_inst u_reg_block.is_status]]]
$flop rename {u_reg_block.fenced_seen$_DFF_P_}
lappend used $flop
set seen_low [[$flop findITerm QN] getNet]
touch $seen_low

# The A0 bit 9 of the read value arrives late through the gated read register's early clock, so
# the two gates that join the new term to it are taken first, next to that register.
set read_join [take_gate NOR2 [centre $read9]]
set read_drive [take_gate INV [centre $read9]]

# Clear: register_write and is_status and write_data[9]
set register_write [spare_gate NOR2 register_write [list $valid_low $write_low]]
set status_data9 [spare_gate NOR2 status_data9 [list $status_low $data9_low]]
set clear_low [spare_gate NAND2 fenced_clear_low [list $register_write $status_data9]]
set clear [spare_gate INV fenced_clear [list $clear_low]]

# Next state: not reset, and an event or the bit kept
set keep [spare_gate NOR2 fenced_keep [list $seen_low $clear]]
set idle [spare_gate NOR2 fenced_idle [list $fenced_any $keep]]
set reset [nearest_reset u_core_reset [centre $flop]]
set next [spare_gate NOR2 fenced_next [list $reset $idle]]
connect_pin $flop D $next

# Read value
# In the read multiplexer the status word comes before the index select, index data 0, range
# select, range data and counter words, each of which sets bit 9 itself, so the new term holds
# only where none of them is decoded. Bit 9 of the read register keeps its A0 logic beside it,
# which is 0 for the status word.
set status [spare_gate INV status [list $status_low]]
set status_read_low [spare_gate NAND2 status_read_low [list $status $write_low]]
set status_seen [spare_gate NOR2 fenced_status [list $seen_low $status_read_low]]
set later_low {}
foreach name {u_reg_block.is_index_select u_reg_block.is_index_data0 u_reg_block.is_range_select
  {u_reg_block.is_range_data[0]} {u_reg_block.is_range_data[1]} {u_reg_block.is_range_data[2]}
  {u_reg_block.is_range_data[3]} u_reg_block.is_counter} {
  lappend later_low [register_output $name]
}
set later_none {}
foreach {first second third fourth} $later_low index {0 1} {
  set first_pair [spare_gate NAND2 later_first$index [list $first $second]]
  set second_pair [spare_gate NAND2 later_second$index [list $third $fourth]]
  lappend later_none [spare_gate NOR2 later_none$index [list $first_pair $second_pair]]
}
set later [spare_gate NAND2 later [list {*}$later_none]]
set status_seen_low [spare_gate INV fenced_status_low [list $status_seen]]
set status_bit [spare_gate NOR2 fenced_status_bit [list $status_seen_low $later]]
set a0_bit [[$read9 findITerm D] getNet]
set read_low [wire_gate $read_join fenced_read_low [list $a0_bit $status_bit]]
set read_bit [wire_gate $read_drive fenced_read [list $read_low]]
connect_pin $read9 D $read_bit

# Route the touched nets again
# Each touched net loses its wires and is routed anew, tie nets included, whose wires still reach
# the pins that they no longer drive.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $folder drc.rpt] -verbose 1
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
tee -file [file join $folder a1_eco.rpt] -append [list report_checks -path_delay max -through [get_nets [$read_bit getName]] -digits 1]
tee -file [file join $folder a1_eco.rpt] -append [list report_checks -path_delay min -through [get_nets [$next getName]] -digits 1]

set channel [open [file join $folder $design.summary] w]
puts $channel "gates $gates"
puts $channel "flops 1"
puts $channel "nets_touched [dict size $touched]"
puts $channel [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $channel [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $channel "router_violations $violations"
puts $channel "opens $opens"
close $channel
puts [exec cat [file join $folder $design.summary]]

# A change is at most 30 gates besides its flop.
if {$gates > 30} {
  error "a1: $gates gates, more than 30"
}
