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

# Delay buffers in front of one input pin, placed beside it
proc add_clock_delay {pin master count name} {
  set inst [$pin getInst]
  lassign [inst_centre $inst] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    $pin disconnect
    set output [add_placed_buffer $master ${name}_[clock_delay_serial] $net $x $y -clock]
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

# Clock gates beside their registers
# A gate that the placer left over 100 um from a compact group of its registers is moved to
# their centre, because its own branch would span the distance with one long wire that the
# estimates price low (the slice 0 fill gate came out 22 ps later after routing than estimated).
# Gates of widely spread registers stay, as moving them stretched their region's tree.
set clock_gate_reach 100.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set points [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? [pin_centre $iterm] : [continue]}}]
  if {[llength $points] == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set centre [list [mean_of $xs] [mean_of $ys]]
  if {[point_distance [inst_centre $inst] $centre] > $clock_gate_reach && $spread < $clock_gate_reach} {
    lassign $centre x y
    $inst setLocation [expr {int($x * 1000 - [[$inst getMaster] getWidth] / 2)}] \
      [expr {int($y * 1000 - [[$inst getMaster] getHeight] / 2)}]
    puts [format "clock: gate %s moved to its registers at %.1f %.1f" [$inst getName] $x $y]
  }
}

# SRAM clock gates
# They come off the clock while the trees are built and then hang on the leaf net of the nearest
# flop, so that each macro is clocked one gate's delay after the flops around it.
set clock_net [port_net clk]
set sram_gates [sram_clock_gates $macro_masters]
set sram_gate_names [lmap entry $sram_gates {[lindex $entry 0] getName}]
set slice_clocks {}
set leaves {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "p2pc_slice"} {
    lappend slice_clocks $iterm
  } elseif {[$inst getName] ni $sram_gate_names} {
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

set root [add_placed_buffer $clock_trunk_buffer clock_root $clock_net [expr {$core_x + 3.0}] $port_y -clock]
set centre [lindex [add_buffer_path $clock_trunk_buffer clock_trunk $root \
  [list [list [expr {$core_x + 3.0}] $port_y] [list [expr {$core_x + 8.0}] $trunk_y] [list $centre_x $trunk_y]] \
  $clock_trunk_step -clock] end 2]
# The centre buffer drives both branches and the walker's tap, about 50 fF.
[[$centre getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $clock_hub_buffer]

# Slice branches
# An equal-length branch to the point between each pair of slices, then a buffer above each
# slice's clock pin, which is where delay is added to balance the slices. Without that buffer
# the pin took an edge of 87 ps at SS, which the slice's own tree then passed on.
set slice_drivers {}
set splits [dict create]
foreach pair {{0 1} {2 3}} side {west east} {
  set first [pin_centre [lindex $slice_clocks [lindex $pair 0]]]
  set second [pin_centre [lindex $slice_clocks [lindex $pair 1]]]
  set split_x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
  set split [lindex [add_buffer_path $clock_trunk_buffer clock_${side}_branch $centre \
    [list [list $centre_x $trunk_y] [list $split_x $trunk_y]] $clock_trunk_step -clock] end 2]
  dict set splits $side [list $split $split_x]
  foreach index $pair {
    set pin [lindex $slice_clocks $index]
    set slice [[$pin getInst] getName]
    lassign [pin_centre $pin] x y
    $pin connect [add_placed_buffer $clock_trunk_buffer clock_${slice}_driver $split $x [expr {$y + 1.5}] -clock]
    dict set slice_drivers $slice [[$block findInst clock_${slice}_driver] findITerm A]
  }
}

# Region taps
# The top's flops and clock gates on clk go to the tap of their region, a buffer at the
# centroid of the region's leaves, or in the strip above it where that falls on a slice.
# The walker's tap is reached from the centre, the side regions' from the split point of
# their pair of slices, which keeps their paths off the centre buffer and shares more of
# the clock path with those slices.
set region_leaves [dict create]
foreach iterm $leaves {
  lassign [pin_centre $iterm] x y
  dict lappend region_leaves [region_of $regions [expr {$x * 1000}]] $iterm
}
set tap_nets {}
set taps [dict create]
set region_drivers [dict create]
dict for {region iterms} $region_leaves {
  set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
  set x [mean_of $xs]
  set y [mean_of $ys]
  foreach pin $slice_clocks {
    set box [[$pin getInst] getBBox]
    if {$x * 1000 > [$box xMin] && $x * 1000 < [$box xMax] && $y * 1000 > [$box yMin] && $y * 1000 < [$box yMax]} {
      set y $trunk_y
    }
  }
  if {[dict exists $splits $region]} {
    lassign [dict get $splits $region] start start_x
  } else {
    set start $centre
    set start_x $centre_x
  }
  set tap [lindex [add_buffer_path $clock_trunk_buffer clock_${region}_tap $start \
    [list [list $start_x $trunk_y] [list $x $trunk_y] [list $x $y]] $clock_trunk_step -clock] end 2]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  dict set taps $region [$tap getName]
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set region_drivers $region [[$iterm getInst] findITerm A]
    }
  }
  puts [format "clock: region %s, %d leaves, tap at %.1f %.1f" $region [llength $iterms] $x $y]
}

# Trunk wiring
# The trunk, branch and tap nets are routed on M6 and M7 at twice the spacing. Twice the
# width is no legal width there (only odd multiples are, and the vias must then be as wide).
create_ndr -name clock_trunk -width *1 -spacing [list [string map {- :} $clock_trunk_layers] *2]
set trunk_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_*_out $name] && $name ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net $name
    lappend trunk_nets $name
  }
}
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_nets]
puts "clock: [llength $trunk_nets] trunk nets on $clock_trunk_layers"

# Leaves
# The tree builder works only below the taps and behind the clock gates, so our trunk stays
# as it is. reg_clk is local to the register port and gets a tree of its own from its pin.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
set register_clock [[port_net reg_clk] getName]
detailed_placement
# Estimates price clock wires by the layers of set_routing_layers -clock, whatever this call
# sets for them. It still keeps the estimates on the layers' values rather than on a forecast
# of extraction, which is what the tree has been balanced with so far.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew \
  -max_slew $clock_leaf_slew -clk_nets [concat $gated_nets [list $register_clock]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew \
  -max_slew $clock_leaf_slew -clk_nets $tap_nets

# SRAM clock gates onto the leaf net of their nearest flop of the ungated tree
# A leaf behind another clock gate would stop the macro's clock with that gate, so only flops on
# nets reached from the clock port through buffers alone are taken. Each gate stands at its
# macro's clock pin and drives that pin alone, because the 25 fF clock pin on the leaf net made
# every flop of that leaf up to 100 ps late.
set ungated [dict create]
foreach net [ungated_clock_nets $clock_net] {
  dict set ungated [$net getName] 1
}
set flops [lmap cell [all_registers -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
foreach entry $sram_gates {
  lassign $entry gate pin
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
  [$gate findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  place_sram_clock_gate $gate $pin $sram_clock_gate
}

# Balance
# Each branch (a region's flops, or a slice's registers counted as its pin arrival plus its
# insertion delay) is brought to the latest branch mean by delay buffers in front of its
# last buffer, away from the centre, whose load would otherwise grow with them. The target
# is the latest mean before balancing and stays fixed. A branch that goes a little over it is
# left there, because every other branch would otherwise follow it round by round.
# The first buffer of a chain gains more than the others, as it takes the slow edge at the
# end of a long wire. A branch whose gain is not yet known therefore gets one buffer less than
# the setting asks for, and later rounds round to the nearest count by the gain it showed.
set gains [dict create]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_leaf_arrivals $regions $slice_delay $taps]
  set means [dict map {branch values} $arrivals {mean_of $values}]
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  if {$round > 0} {
    dict for {branch count} $added {
      set gain [expr {([dict get $means $branch] - [dict get $before $branch]) / $count}]
      if {$gain > 5.0} {
        dict set gains $branch $gain
      }
    }
  }
  set added [dict create]
  dict for {branch mean} $means {
    if {[dict exists $gains $branch]} {
      set count [expr {int(round(($target - $mean) / [dict get $gains $branch]))}]
    } else {
      set count [expr {int(floor(($target - $mean) / $clock_buffer_delay))}]
      if {$count >= 2} {
        incr count -1
      }
    }
    set count [expr {min($count, $clock_delay_limit)}]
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
  puts [format "clock: balance round %d, target %.1f ps, gains %s, added %s" $round $target \
    [dict map {branch gain} $gains {format %.1f $gain}] [expr {[dict size $added] ? $added : "none"}]]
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
