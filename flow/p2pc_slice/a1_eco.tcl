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

# Every net of the reset tree below a synchronizer, each with whether it is high in reset. The
# synchronizer's two terms are kept wires, and the tree starts at the gate that joins them.
proc reset_tree {synchronizer} {
  global block
  set bypass [$block findNet $synchronizer.bypass_term]
  set sync [$block findNet $synchronizer.sync_term]
  if {$bypass eq "NULL" || $sync eq "NULL"} {
    error "a1: no reset terms of $synchronizer"
  }
  set root ""
  foreach iterm [$bypass getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] eq $sync} {
        set root $inst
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

# Arbiters
# The A0 netlist has to keep each bank's arbiter as a module of its own. Its cells then carry
# its instance path, and its ports are nets of their own: request[0], request[1] and hold in,
# grant[0] and grant[1] out. A flat netlist has no net that is grant[1] alone, so the change
# would not be a few gates there. The ports are told apart by the function of the cells.
proc arbiter_cells {} {
  global block
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_crossbar\.g_bank\[([0-9]+)\]\.u_arbiter/} [string map {\\ ""} [$inst getName]] -> bank]} {
      dict lappend banks $bank $inst
    }
  }
  if {[dict size $banks] == 0} {
    error "a1: no cells of a lane arbiter; the A0 netlist must keep p2pc_lane_arbiter as a module"
  }
  return $banks
}

proc logic_value {function values} {
  set text [string map {* & + |} $function]
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $text $value text
  }
  return [expr "($text) & 1"]
}

# Values of the nets of a few cells for the given values of their input nets
proc evaluate_cells {cells values} {
  set pending $cells
  while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
      set pins [dict create]
      set ready 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set name [[$iterm getNet] getName]
          if {![dict exists $values $name]} {
            set ready 0
            break
          }
          dict set pins [[$iterm getMTerm] getName] [dict get $values $name]
        }
      }
      if {!$ready} {
        lappend waiting $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0] function]
          dict set values [[$iterm getNet] getName] [logic_value $function $pins]
        }
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      error "a1: the arbiter's cells do not settle"
    }
    set pending $waiting
  }
  return $values
}

# The arbiter's own logic: its cells but the buffers and inverters that repair put under its
# name, and the inverters that feed that logic
proc arbiter_logic {cells} {
  set logic [lmap inst $cells {expr {[cell_kind $inst] in {BUF INV} ? [continue] : $inst}}]
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $cells {
      if {[cell_kind $inst] ne "INV" || $inst in $logic} {
        continue
      }
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] in $logic} {
          lappend logic $inst
          set grown 1
          break
        }
      }
    }
  }
  return $logic
}

# Ports of one arbiter as a dict: request0, request1, grant0, grant1
proc arbiter_ports {bank cells} {
  set cells [arbiter_logic $cells]
  set inputs {}
  set outputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set inside 0
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal] && [$pin getInst] in $cells} {
            set inside 1
          }
        }
        if {!$inside && $net ni $inputs} {
          lappend inputs $net
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal] && [$pin getInst] ni $cells && $net ni $outputs} {
            lappend outputs $net
          }
        }
      }
    }
  }
  if {[llength $inputs] != 3 || [llength $outputs] < 2} {
    error "a1: arbiter of bank $bank has [llength $inputs] inputs and [llength $outputs] outputs, not 3 and 2 or more"
  }

  # Truth tables over the eight input values, then the one order of the inputs under which two
  # outputs are the A0 grants. Repair may have taken an inverter into the hold input, whose
  # inverse then leaves the arbiter too, so the hold comes in either sense.
  set tables [dict create]
  for {set word 0} {$word < 8} {incr word} {
    set values [dict create]
    foreach net $inputs bit {0 1 2} {
      dict set values [$net getName] [expr {($word >> $bit) & 1}]
    }
    set values [evaluate_cells $cells $values]
    foreach net $outputs {
      dict append tables [$net getName] [dict get $values [$net getName]]
    }
  }
  set found {}
  foreach order {{0 1 2} {0 2 1} {1 0 2} {1 2 0} {2 0 1} {2 1 0}} {
    foreach sense {0 1} {
      lassign $order r0 r1 hold
      set grant0 ""
      set grant1 ""
      for {set word 0} {$word < 8} {incr word} {
        set a [expr {($word >> $r0) & 1}]
        set b [expr {($word >> $r1) & 1}]
        set h [expr {(($word >> $hold) & 1) ^ $sense}]
        append grant0 [expr {$a && !$h}]
        append grant1 [expr {$b && !$a && !$h}]
      }
      foreach first $outputs {
        foreach second $outputs {
          if {[dict get $tables [$first getName]] eq $grant0 && [dict get $tables [$second getName]] eq $grant1} {
            lappend found [dict create request0 [lindex $inputs $r0] request1 [lindex $inputs $r1] \
              grant0 $first grant1 $second]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "a1: the arbiter of bank $bank is not the A0 fixed-priority arbiter"
  }
  return [lindex $found 0]
}

# Centre of the spare group nearest to a point that still holds a free flop and free gates of
# every kind in the list, as often as the list names it
proc group_for {point kinds} {
  global spare_groups spare_gates spare_flops
  set best ""
  set best_distance 0
  dict for {tie group} $spare_groups {
    lassign $group location members
    set free [dict create]
    foreach member $members {
      if {$member in $spare_flops} {
        dict incr free FLOP
      } elseif {[dict exists $spare_gates [cell_kind $member]] && $member in [dict get $spare_gates [cell_kind $member]]} {
        dict incr free [cell_kind $member]
      }
    }
    set enough 1
    foreach kind [concat FLOP $kinds] {
      if {![dict exists $free $kind] || [dict get $free $kind] < [llength [lsearch -all -exact [concat FLOP $kinds] $kind]]} {
        set enough 0
      }
    }
    set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
    if {$enough && ($best eq "" || $distance < $best_distance)} {
      set best $location
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1: no spare group holds a bank's worth of cells"
  }
  return $best
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "a1: net [$net getName] has no driver"
}

global_route -start_incremental
find_spares

# Round-robin in every bank
# The A0 arbiter stays and keeps computing the fixed-priority grants, whose nets now end at the
# new gates. The spare flop holds p, the priority of lane 1, and takes the name of the RTL's
# register, so that checks that pair registers by name find it. Its QN gives not p.
#   c = grant0_a0 and request1               (both ask, not held)
#   grant0 = grant0_a0 and not (p and request1)
#   grant1 = grant1_a0 or (c and p)
#   p next = not reset and not (not p xor c)
# The new grants come at most two gates after the A0 grants and request1, because the grant nets
# feed the SRAM address and the window registers within the cycle.
set banks [arbiter_cells]
set timed_nets {}
dict for {bank cells} $banks {
  set ports [arbiter_ports $bank $cells]
  set grant0 [dict get $ports grant0]
  set grant1 [dict get $ports grant1]
  set request1 [dict get $ports request1]
  set driver0 [driver_pin $grant0]
  set driver1 [driver_pin $grant1]
  set grant0_a0 [odb::dbNet_create $block a1_bank${bank}_grant0_a0]
  set grant1_a0 [odb::dbNet_create $block a1_bank${bank}_grant1_a0]
  connect_pin [$driver0 getInst] [[$driver0 getMTerm] getName] $grant0_a0
  connect_pin [$driver1 getInst] [[$driver1 getMTerm] getName] $grant1_a0

  # Every cell of a bank comes from one group, the nearest to the arbiter and the grants' loads
  # that still holds a bank's worth, so that the new wires stay short on the grant paths.
  set points [list [net_point $grant0_a0] [net_point $grant1_a0]]
  foreach net [list $grant0 $grant1] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  set anchor [group_for [mean_point $points] {INV NAND2 AND2 AND2 AO22 XOR2 NOR2}]
  set flop [take_nearest $spare_flops $anchor]
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $flop]
  lappend used $flop
  $flop rename [string map {[ \\[ ] \\]} "u_crossbar.g_bank\[$bank\].u_arbiter.priority_lane\$_DFF_P_"]
  set priority_low [[$flop findITerm QN] getNet]
  touch $priority_low

  set priority [spare_gate INV bank${bank}_priority [list $priority_low] "" $anchor]
  set lane1_first_low [spare_gate NAND2 bank${bank}_lane1_first_low [list $priority $request1] "" $anchor]
  spare_gate AND2 bank${bank}_grant0 [list $grant0_a0 $lane1_first_low] $grant0 $anchor
  set conflict [spare_gate AND2 bank${bank}_conflict [list $grant0_a0 $request1] "" $anchor]
  spare_gate AO22 bank${bank}_grant1 [list $grant1_a0 $grant1_a0 $conflict $priority] $grant1 $anchor
  set turn_low [spare_gate XOR2 bank${bank}_turn_low [list $priority_low $conflict] "" $anchor]
  set reset [nearest_reset u_reset_sync [centre $flop]]
  connect_pin $flop D [spare_gate NOR2 bank${bank}_priority_next [list $reset $turn_low] "" $anchor]
  lappend timed_nets [$grant0 getName] [$grant1 getName] a1_bank${bank}_priority_next
}

# Route the touched nets again
# Each touched net loses its wires and is routed anew, tie nets included, whose wires still reach
# the pins that they no longer drive.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report [file join $folder drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -verbose 1
set violations [router_violations $drc_report]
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
