# Spare cell groups on a grid over the placed flops

proc point_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Group sites: the grid points of the given pitch that have a flop within reach, moved onto
# the nearest flop, then one more site for every flop still out of reach. A site is x, y and
# the placement group of its flop, so that spares beside grouped flops may stand in their region.
proc spare_sites {flops pitch reach} {
  set points [lmap flop $flops {list {*}[inst_centre $flop] [$flop getGroup]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_high [tcl::mathfunc::max {*}$ys]

  set sites {}
  for {set y [expr {$y_low + $pitch / 2.0}]} {$y < $y_high + $pitch / 2.0} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x_low + $pitch / 2.0}]} {$x < $x_high + $pitch / 2.0} {set x [expr {$x + $pitch}]} {
      set nearest ""
      set best $reach
      foreach point $points {
        set distance [point_distance $point [list $x $y]]
        if {$distance < $best} {
          set best $distance
          set nearest $point
        }
      }
      if {$nearest ne ""} {
        lappend sites $nearest
      }
    }
  }

  foreach point $points {
    set covered 0
    foreach site $sites {
      if {[point_distance $point $site] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend sites $point
    }
  }
  return $sites
}

# Gates a group needs for the spares to make the given share of the final instances, taps and
# blocks left out, with at least least_gates. The final count is today's times the growth that
# the clock tree, repair and hold buffers bring after the spares go in.
proc spare_gates_per_group {sites share growth flops_per_group least_gates} {
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
      incr instances
    }
  }
  set per_group [expr {int(round($share * $instances * $growth / [llength $sites]))}]
  return [expr {max($per_group - $flops_per_group - 1, $least_gates)}]
}

# Each group holds scan flops on the given clock and gates taken in turn from the list, all
# inputs on one tie-low cell. Gates get dont_touch; the flops stay free, so that the tree
# builder can take them as sinks.
proc insert_spares {sites gate_list gates_per_group flops_per_group clock_net scan_enable_net tie_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set spare_flops {}
  set count 0
  set group 0
  foreach site $sites {
    lassign $site x y flop_group
    set location [list [expr {int($x * 1000)}] [expr {int($y * 1000)}]]

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set members [list $tie]
    incr count

    for {set index 0} {$index < $gates_per_group} {incr index} {
      set gate [lindex $gate_list [expr {$index % [llength $gate_list]}]]
      set inst [odb::dbInst_create $block [$db findMaster $gate] "spare_${group}_gate_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend members $inst
      incr count
    }

    for {set index 0} {$index < $flops_per_group} {incr index} {
      set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "spare_${group}_flop_$index"]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_enable_net
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
      lappend spare_flops $flop
      lappend members $flop
      incr count
    }
    if {$flop_group ne "NULL"} {
      foreach member $members {
        $flop_group addInst $member
      }
    }
    incr group
  }
  puts "spares: $group groups, $count cells"
  return $spare_flops
}
