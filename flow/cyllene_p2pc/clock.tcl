# cyllene_p2pc clock trees and timing repair behind them

# The step runs in two sessions, because the port delays count from the mean clock arrival
# at the port registers once the tree is built, and the constraints are read once a session:
# CLOCK_STEP=tree builds the trees, CLOCK_STEP=repair repairs timing behind them.
# The tree is balanced at the slow corner alone. Repair behind it also times the fast corner,
# so that hold is repaired where it is tightest.
if {$::env(CLOCK_STEP) eq "repair"} {
  set kit_corners {SS FF}
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] port_nets.tcl]
set folder [file join $build clock]
set step $::env(CLOCK_STEP)
if {$step eq "repair"} {
  read_db [file join $folder tree.odb]
  set ::clock_tree_built 1
} else {
  read_db [file join $build place placed.odb]
}
read_sdc $sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set slice_delay [slice_insertion_delay [dict get [lindex $block_views 0] lib] \
  [file join $slice_placed p2pc_slice_ss.lib]]
set regions [clock_regions]

if {$step eq "tree"} {

proc add_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x * 1000 - $width / 2)}] [expr {int($y * 1000 - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Buffers every step microns along a path of points, the first buffer at the second point;
# returns the last buffer's output net
proc add_clock_path {master name input_net points step} {
  set net $input_net
  set count 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set share [expr {double($piece) / $pieces}]
      set net [add_clock_buffer $master ${name}_$count $net \
        [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      incr count
    }
  }
  return $net
}

# Delay buffers in front of one input pin, placed beside it
proc add_clock_delay {pin master count name} {
  set inst [$pin getInst]
  lassign [inst_centre $inst] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    $pin disconnect
    set output [add_clock_buffer $master ${name}_[clock_delay_serial] $net $x $y]
    $pin connect $output
  }
}

proc clock_delay_serial {} {
  global clock_delay_count
  if {![info exists clock_delay_count]} {
    set clock_delay_count 0
  }
  return [incr clock_delay_count]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

direct_port_nets $port_buffer

# SRAM clock pins
# They come off the clock while the trees are built and go onto the leaf of the nearest flop
# after it, because the tree builder would give the macros a tree of their own, clocked well
# ahead of the flops that take their read data.
set clock_net [port_net clk]
set sram_clocks {}
set slice_clocks {}
set leaves {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $macro_masters} {
    lappend sram_clocks $iterm
  } elseif {[$master getName] eq "p2pc_slice"} {
    lappend slice_clocks $iterm
  } else {
    lappend leaves $iterm
  }
  $iterm disconnect
}
set slice_clocks [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $slice_clocks]

# Trunk
# From the west edge clk rises into the north strip and runs along its middle to the die
# centre, where the branches to the slices and to the top's own regions start.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / 1000.0}]
set strip_bottom [expr {[[[[lindex $slice_clocks 0] getInst] getBBox] yMax] / 1000.0}]
set trunk_y [expr {($strip_bottom + [$core yMax] / 1000.0) / 2.0}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set port_y [expr {[[[lindex [$clock_net getBTerms] 0] getBBox] yMin] / 1000.0}]

set root [add_clock_buffer $clock_trunk_buffer clock_root $clock_net [expr {$core_x + 3.0}] $port_y]
set centre [add_clock_path $clock_trunk_buffer clock_trunk $root \
  [list [list [expr {$core_x + 3.0}] $port_y] [list [expr {$core_x + 8.0}] $trunk_y] [list $centre_x $trunk_y]] \
  $clock_trunk_step]

# Slice branches
# An equal-length branch to the point between each pair of slices, then a buffer above each
# slice's clock pin, which is where delay is added to balance the slices.
set slice_drivers {}
foreach pair {{0 1} {2 3}} side {west east} {
  set first [pin_centre [lindex $slice_clocks [lindex $pair 0]]]
  set second [pin_centre [lindex $slice_clocks [lindex $pair 1]]]
  set split_x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
  set split [add_clock_path $clock_trunk_buffer clock_${side}_branch $centre \
    [list [list $centre_x $trunk_y] [list $split_x $trunk_y]] $clock_trunk_step]
  foreach index $pair {
    set pin [lindex $slice_clocks $index]
    set slice [[$pin getInst] getName]
    lassign [pin_centre $pin] x y
    set net [add_clock_buffer $clock_trunk_buffer clock_${slice}_driver $split $x [expr {$y + 1.5}]]
    $pin connect $net
    dict set slice_drivers $slice [[$block findInst clock_${slice}_driver] findITerm A]
  }
}

# Region taps
# The top's flops and clock gates on clk go to the tap of their region, a buffer at the
# centroid of the region's leaves, reached from the centre along the strip and then down.
set region_leaves [dict create]
foreach iterm $leaves {
  lassign [pin_centre $iterm] x y
  dict lappend region_leaves [region_of $regions [expr {$x * 1000}]] $iterm
}
set tap_nets {}
set region_drivers [dict create]
dict for {region iterms} $region_leaves {
  set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
  set x [mean_of $xs]
  set y [mean_of $ys]
  set tap [add_clock_path $clock_trunk_buffer clock_${region}_tap $centre \
    [list [list $centre_x $trunk_y] [list $x $trunk_y] [list $x $y]] $clock_trunk_step]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set region_drivers $region [[$iterm getInst] findITerm A]
    }
  }
  puts [format "clock: region %s, %d leaves, tap at %.1f %.1f" $region [llength $iterms] $x $y]
}

# Leaves
# The tree builder works only below the taps and behind the clock gates, so our trunk stays
# as it is. reg_clk is local to the register port and gets a tree of its own from its pin.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
set register_clock [[port_net reg_clk] getName]
detailed_placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew \
  -clk_nets [concat $gated_nets [list $register_clock]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew \
  -clk_nets $tap_nets

# SRAM clock pins onto the leaf net of their nearest flop of the ungated tree
# A leaf behind a clock gate would stop the macro's clock with the gate, so only flops on nets
# reached from the clock port through buffers alone are taken. Each macro takes its clock
# through a buffer of its own, because its 25 fF clock pin on the leaf net made every flop of
# that leaf up to 100 ps late.
set ungated [dict create]
foreach net [ungated_clock_nets $clock_net] {
  dict set ungated [$net getName] 1
}
set flops [lmap cell [all_registers -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
foreach pin $sram_clocks {
  set where [pin_centre $pin]
  set nearest ""
  set best 1e9
  foreach flop $flops {
    if {[[$flop getMaster] isBlock]} {
      continue
    }
    set flop_clock [[$flop findITerm CLK] getNet]
    if {$flop_clock eq "NULL" || ![dict exists $ungated [$flop_clock getName]]} {
      continue
    }
    set distance [point_distance [inst_centre $flop] $where]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  lassign $where x y
  set name clock_sram_[regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
  $pin connect [add_clock_buffer $clock_sram_buffer $name \
    [[$nearest findITerm CLK] getNet] $x $y]
}

# Balance
# Each branch (a region's flops, or a slice's registers counted as its pin arrival plus its
# insertion delay) is brought to the latest branch mean by delay buffers in front of its
# last buffer, away from the centre, whose load would otherwise grow with them. The delay of one buffer is learned from the round before, and a branch is
# left a little short rather than over, since every later branch would have to follow it.
set buffer_delay 32.0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_leaf_arrivals $regions $slice_delay]
  set means [dict map {branch values} $arrivals {mean_of $values}]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  if {$round > 0} {
    set gains {}
    dict for {branch count} $added {
      lappend gains [expr {([dict get $means $branch] - [dict get $before $branch]) / $count}]
    }
    if {[llength $gains] > 0 && [mean_of $gains] > 5.0} {
      set buffer_delay [mean_of $gains]
    }
  }
  set added [dict create]
  dict for {branch mean} $means {
    set count [expr {min(int(floor(($target - $mean) / $buffer_delay + 0.3)), $clock_delay_limit)}]
    if {$count <= 0} {
      continue
    }
    if {[dict exists $slice_drivers $branch]} {
      set pin [dict get $slice_drivers $branch]
    } else {
      set pin [dict get $region_drivers $branch]
    }
    add_clock_delay $pin $clock_delay_buffer $count clock_${branch}_delay
    dict set added $branch $count
  }
  puts [format "clock: balance round %d, target %.1f ps, %.1f ps a buffer, added %s" $round $target \
    $buffer_delay [expr {[dict size $added] ? $added : "none"}]]
  if {[dict size $added] == 0} {
    break
  }
  set before $means
  detailed_placement
}

# Our own clock cells keep their sizes and places from here on, so that timing repair
# cannot take the balance apart.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_regions [file join $folder tree.regions] $regions $slice_delay
save_stage $folder tree
exit
}

# Timing repair
# Setup is repaired again after hold, whose buffers on paths into the SRAMs take from it.
# Slew and load limits come last, on the nets that the repairs left long, with the case
# analysis on the scan enable and test mode lifted as at placement.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_pin_swap
repair_design_scan_free
detailed_placement
check_placement -verbose
save_stage $folder clocked
report_stage $folder clocked
tee -file [file join $folder clocked.rpt] -append {report_clock_skew}
