# Buffer tree of the raw core reset

# rst_n reaches the four slices, the core's reset synchronizer in the walker column and the
# invalidation port's in the east column. Repaired as an ordinary net it became a chain of
# about 45 small buffers from the west pin to the east column, 1.58 ns against the 1.418 ns
# that the constraints give it (top layout run T18). It is built here like the clock trunk:
# large buffers a step apart from the pin up into the north strip and along it, a path of them
# from the strip down to each group of sinks, and repair keeps off these nets.

# Pins that a net reaches through plain buffers, which are taken out on the way
proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_plain_buffer $inst] || ![$iterm isInputSignal]} {
      lappend sinks $iterm
      continue
    }
    set output [other_buffer_net $inst $net]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      lappend sinks {*}[sinks_through_buffers $output]
      odb::dbNet_destroy $output
    }
  }
  return $sinks
}

proc reset_tree {port master step group_reach} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  set core [$block getCoreArea]
  set slice_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "p2pc_slice"} {
      set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
  }
  set trunk_y [expr {($slice_top + [$core yMax]) / 2000.0}]

  # sinks in groups of nearby pins, each group at its pins' centre
  set sinks [sinks_through_buffers $port_net]
  set groups {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $group_reach} {
        lappend members $iterm
        lset groups $index [list $gx $gy $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  set east [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]

  # trunk from the pin into the strip and east to the last group
  set pin [[lindex [$port_net getBTerms] 0] getBBox]
  set pin_x [expr {[$pin xMax] / 1000.0 + 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set trunk [add_buffer_path $master reset_trunk $port_net \
    [list [list $pin_x $pin_y] [list $pin_x $trunk_y] [list $east $trunk_y]] $step -corners -dont_touch]

  # each group from the trunk buffer nearest above it, down a path of its own
  set index 0
  set branch_nets {}
  foreach group $groups {
    lassign $group x y members
    set nearest ""
    set best 1e9
    foreach tap $trunk {
      set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $trunk_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $tap
      }
    }
    lassign $nearest tap_x tap_y net
    if {abs($tap_y - $y) + abs($tap_x - $x) > $step} {
      set path [add_buffer_path $master reset_branch_$index $net \
        [list [list $x $tap_y] [list $x [expr {$y + 2.0}]]] $step -corners -dont_touch]
      lappend branch_nets {*}[lmap tap $path {lindex $tap 2}]
      set net [lindex $path end 2]
    }
    foreach iterm $members {
      $iterm connect $net
    }
    puts [format "reset: %d pins at %.1f %.1f" [llength $members] $x $y]
    incr index
  }
  foreach net [concat [list $port_net] [lmap tap $trunk {lindex $tap 2}] $branch_nets] {
    $net setDoNotTouch 1
  }
  puts "reset: [llength $trunk] trunk buffers, [llength $groups] groups of sinks"
}
