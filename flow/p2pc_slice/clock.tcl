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

# SRAM clock gates
# Each macro's clock gate comes off the clock while the tree is built and takes the place of a
# leaf buffer after it, because the tree builder would balance the gate's clock pin with the
# flops and so clock the macro a gate's delay after the flops that take its read data. The gate
# hangs from the input net of the nearest leaf buffer of the ungated tree and stands at the
# macro's clock pin, so the macro sees the flops' arrival. A leaf behind another clock gate would
# stop the macro's clock with that gate.
set sram_gates [sram_clock_gates $macro_masters]
foreach entry $sram_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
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

foreach entry $sram_gates {
  lassign $entry gate pin
  set box [$pin getBBox]
  set where [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set nearest ""
  set best 1e9
  foreach leaf $leaves {
    set distance [point_distance [inst_centre $leaf] $where]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  place_sram_clock_gate $gate $pin $sram_clock_gate
}
detailed_placement
puts "clock: [llength $sram_gates] SRAM clock gates on the nearest of [llength $leaves] ungated leaves"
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
