# p2pc_slice clock tree and timing repair behind it

# The step runs in two sessions, because the port delays count from the mean clock arrival
# at the port registers once the tree is built, and the constraints are read once a session:
# CLOCK_STEP=tree builds the tree, CLOCK_STEP=repair repairs timing behind it.
source [file join [file dirname [info script]] setup.tcl]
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

if {$step eq "tree"} {

# SRAM clock pins
# They come off the clock while the tree is built and get a buffer of their own after it,
# because the tree builder would give the macros a tree of their own, clocked well ahead of
# the flops that take their read data. The buffer is a copy of the nearest leaf buffer of the
# ungated tree and hangs from the same net, so the macro sees the flops' arrival. A leaf behind
# a clock gate would stop the macro's clock with the gate.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# Tree
# Clock wires are estimated on M5, whose resistance the tree's wires will have, rather than
# the platform's mean over all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# Leaf buffers of the ungated tree: drivers of flop clock nets reached from the clock port
# through buffers alone
set leaves {}
foreach net [ungated_clock_nets [port_net $scan_clock]] {
  set has_flop 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set has_flop 1
    }
  }
  if {$has_flop && $driver ne "" && [regexp {^BUFx} [[$driver getMaster] getName]]} {
    lappend leaves $driver
  }
}

set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2000.0}]
set index 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set nearest ""
  set best 1e9
  foreach leaf $leaves {
    set distance [point_distance [inst_centre $leaf] [list $x $y]]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set width [expr {[$master getWidth] / 1000.0}]
  set side [expr {$x < $core_middle ? 1.0 : -1.0 - $width}]
  $buffer setLocation [expr {int(($x + $side) * 1000)}] [expr {int(($y - 0.135) * 1000)}]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
puts "clock: $index SRAM clock buffers beside the nearest of [llength $leaves] ungated leaves"
save_stage $folder tree
exit
}

# Timing repair
# Setup is repaired again after hold, whose buffers on paths into the SRAMs take from it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
save_stage $folder clocked
estimate_parasitics -placement
report_stage $folder clocked placement [clock_arrival_figures ss]
tee -file [file join $folder clocked.rpt] -append {report_clock_skew}
