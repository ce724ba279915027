# Spare cells and the cut of a next-state module, for the metal-only changes of stepping A1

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
      error "a1: the next-state cells do not settle"
    }
    set pending $waiting
  }
  return $values
}

# Whether a net is the flop's QN or comes from it through buffers and inverters alone
proc from_output {net qn} {
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq $qn} {
      return 1
    }
    set driver [driver_pin $net]
    if {[cell_kind [$driver getInst]] ni {BUF INV}} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "a1: net [$net getName] has no driver"
}

# Ports of a next-state module's cells as a dict: next, the one net that leaves them, and inputs,
# each entering net with its value in the one input word that makes next 1, and whether it comes
# from the flop's QN. The cells must compute an AND of their inputs, each in one sense.
proc next_state_ports {cells qn} {
  set inputs {}
  set outputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[[driver_pin $net] getInst] ni $cells && $net ni $inputs} {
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
  if {[llength $outputs] != 1 || [llength $inputs] > 6} {
    error "a1: next-state cells with [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set ones {}
  for {set word 0} {$word < (1 << [llength $inputs])} {incr word} {
    set values [dict create]
    set bit 0
    foreach net $inputs {
      dict set values [$net getName] [expr {($word >> $bit) & 1}]
      incr bit
    }
    if {[dict get [evaluate_cells $cells $values] [[lindex $outputs 0] getName]]} {
      lappend ones $word
    }
  }
  if {[llength $ones] != 1} {
    error "a1: next-state cells are no AND of their inputs"
  }
  set ports [dict create next [lindex $outputs 0] inputs {}]
  set bit 0
  foreach net $inputs {
    dict lappend ports inputs [list $net [expr {([lindex $ones 0] >> $bit) & 1}] [from_output $net $qn]]
    incr bit
  }
  return $ports
}

# The output of a next-state module's cells cut from its net, which is then free for a new driver
proc cut_next {net} {
  set driver [driver_pin $net]
  set inst [$driver getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch $net
  $driver disconnect
  $inst setDoNotTouch $kept
}

# Every net of the reset tree below a synchronizer, each with whether it is high in reset. The
# synchronizer's two terms are kept wires, and the tree starts at the gates that join them, also
# where repair has put buffers or inverters behind either term. Both terms are low in reset, so
# the join is an OR2 or NOR2 of two copies in their own sense, or an AND2 or NAND2 of two inverted
# copies.
proc reset_tree {synchronizer} {
  global block
  set bypass [$block findNet $synchronizer.bypass_term]
  set sync [$block findNet $synchronizer.sync_term]
  if {$bypass eq "NULL" || $sync eq "NULL"} {
    error "a1: no reset terms of $synchronizer"
  }
  # each copy of a term is a net with whether it is inverted
  set copies {}
  foreach term [list $bypass $sync] {
    set nets [list [list $term 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      lassign [lindex $nets $index] net inverted
      foreach iterm [$net getITerms] {
        set kind [cell_kind [$iterm getInst]]
        if {[$iterm isInputSignal] && $kind in {BUF INV}} {
          lappend nets [list [[[$iterm getInst] findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
    lappend copies [dict create {*}[concat {*}$nets]]
  }
  # Synthesis may join the terms in more than one gate, and each starts a tree of its own.
  set joins {0 {OR2 0 NOR2 1} 1 {AND2 1 NAND2 0}}
  set pending {}
  dict for {net inverted} [lindex $copies 0] {
    set kinds [dict get $joins $inverted]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {![$iterm isInputSignal] || ![dict exists $kinds $kind]} {
        continue
      }
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {[$pin isInputSignal] && $pin ne $iterm && $other ne "NULL"
            && [dict exists [lindex $copies 1] $other] && [dict get [lindex $copies 1] $other] == $inverted} {
          lappend pending [list [[$inst findITerm Y] getNet] [dict get $kinds $kind]]
          break
        }
      }
    }
  }
  if {[llength $pending] == 0} {
    error "a1: the reset terms of $synchronizer meet in no OR2, NOR2, AND2 or NAND2"
  }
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
