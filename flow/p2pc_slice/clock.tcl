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
# They come off the clock while the tree is built and go onto the leaf of the nearest flop
# after it, because the tree builder would give the macros a tree of their own, clocked well
# ahead of the flops that take their read data.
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

set flops [lmap cell [all_registers -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set nearest ""
  set best 1e9
  foreach flop $flops {
    if {[[$flop getMaster] isBlock]} {
      continue
    }
    set distance [point_distance [inst_centre $flop] [list $x $y]]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  $pin connect [[$nearest findITerm CLK] getNet]
}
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
