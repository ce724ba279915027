# Clock regions of the top, the slices' insertion delay and the arrival report

# The top's own leaves are grouped by column: the west region runs from the west edge to
# the east side of slice 1, the walker region is the walker column, and the east region
# runs from the west side of slice 2 to the east edge. The strip above each pair of slices
# belongs to that pair's region.
proc clock_regions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "p2pc_slice" ? [$inst getName] : [continue]}
  }]]
  set west_edge [[[$block findInst [lindex $slices 1]] getBBox] xMax]
  set east_edge [[[$block findInst [lindex $slices 2]] getBBox] xMin]
  return [list west [list [$die xMin] $west_edge] walker [list $west_edge $east_edge] \
    east [list $east_edge [$die xMax]]]
}

proc region_of {regions x} {
  foreach {name span} $regions {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return $name
    }
  }
  return [lindex $regions end-1]
}

# First value of the rising clock-to-output table of every output pin of a Liberty view
proc clock_to_output_arcs {path} {
  if {[string match *.gz $path]} {
    set channel [open "|gzip -dc $path"]
  } else {
    set channel [open $path]
  }
  set text [read $channel]
  close $channel
  set arcs [dict create]
  set pin ""
  set output 0
  set related ""
  set rising 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set output 0
    } elseif {[regexp {direction\s*:\s*output} $line]} {
      set output 1
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set rising 0
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*rising_edge} $line]} {
      set rising 1
    } elseif {[regexp {^\s*cell_rise} $line]} {
      set table 1
    } elseif {[info exists table] && [regexp {values\s*\(\s*"([-0-9.eE]+)} $line -> value]} {
      if {$output && $rising && $related eq "clk" && ![dict exists $arcs $pin]} {
        dict set arcs $pin $value
      }
      unset table
    }
  }
  return $arcs
}

# Midway between the min and max clock tree path of a view's clock pin, or "" if the view
# states none
proc clock_tree_path_delay {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found [dict create]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> which]} {
      set kind $which
    } elseif {$kind ne "" && [regexp {values\s*\(\s*"([-0-9.eE]+)} $line -> value]} {
      if {![dict exists $found $kind]} {
        dict set found $kind $value
      }
      set kind ""
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# The slice's clock insertion delay: its view's clock tree path where it states one, else the
# median shift of its clock-to-output arcs from the placed view, which times the slice with
# an ideal clock, to the given view.
proc slice_insertion_delay {view placed_view} {
  set tree_path [clock_tree_path_delay $view]
  if {$tree_path ne ""} {
    return $tree_path
  }
  if {[file normalize $view] eq [file normalize $placed_view]} {
    return 0.0
  }
  set placed [clock_to_output_arcs $placed_view]
  set shifts {}
  dict for {pin delay} [clock_to_output_arcs $view] {
    if {[dict exists $placed $pin]} {
      lappend shifts [expr {$delay - [dict get $placed $pin]}]
    }
  }
  if {[llength $shifts] == 0} {
    error "the slice views $view and $placed_view share no clock-to-output arc"
  }
  set shifts [lsort -real $shifts]
  return [lindex $shifts [expr {[llength $shifts] / 2}]]
}

# Clock arrival of a pin, midway between its early and late arrival (ps)
proc pin_clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

# Arrivals of the clk leaves: for each region the flop clock pins, for each slice the arrival
# at its clock pin plus its insertion delay, so both count to the registers. A flop belongs
# to the region that it stands in, or, where the taps of the regions are given, to the tap
# that reaches it through the tree's buffers and clock gates. A clock gate can drive
# registers across the die, so grouping by place would mix the taps' delay chains.
proc clock_leaf_arrivals {regions slice_delay {taps {}}} {
  set block [ord::get_db_block]
  set owner [dict create]
  dict for {region net_name} $taps {
    set queue [list [$block findNet $net_name]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          dict set owner [$inst getName] $region
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }

  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict size $taps] > 0} {
      if {![dict exists $owner [$inst getName]]} {
        continue
      }
      set region [dict get $owner [$inst getName]]
    } else {
      set box [$inst getBBox]
      set region [region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    dict lappend arrivals $region [pin_clock_arrival $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "p2pc_slice"} {
      set pin [get_pins [$inst getName]/clk]
      dict set arrivals [$inst getName] [list [expr {[pin_clock_arrival $pin] + $slice_delay}]]
    }
  }
  return $arrivals
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latency and skew of each region and slice, written to a report and the log
proc report_clock_regions {file regions slice_delay} {
  set arrivals [clock_leaf_arrivals $regions $slice_delay]
  set lines [list [format "slice insertion delay %.1f ps" $slice_delay] \
    [format "%-10s %7s %9s %9s %9s %9s" branch leaves min_ps mean_ps max_ps skew_ps]]
  set all {}
  dict for {branch values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $branch [llength $values] $low \
      [mean_of $values] $high [expr {$high - $low}]]
    lappend all {*}$values
  }
  set means [lmap {branch values} $arrivals {mean_of $values}]
  lappend lines [format "skew over all leaves %.1f ps, between branch means %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  return $arrivals
}
