# cyllene_p2pc floorplan: slices, walker column, taps, grid, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# settings of the layout tool's own, which the make include names
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

set slices [instances_of p2pc_slice]
set indexes [instances_of fakeram7_2048x39]
set ranges [instances_of fakeram7_256x256]
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size [lindex $indexes 0]] index_width index_height
lassign [master_size [lindex $ranges 0]] range_width range_height

# Outline
# West to east: register and clock column, slices 0 and 1, the walker column, slices 2 and
# 3, invalidation column. The height is the slices' plus the north strip and the south band
# of port buffers, and the width follows from the 2.5:1 outline; what is left over widens the
# walker's middle channel.
set walker_width [expr {2 * $macro_halo + 2 * $index_width + 2 * $range_width \
  + 2 * $walker_side_channel + $walker_middle_channel}]
set least_width [expr {$west_column + 4 * $slice_width + 2 * $slice_channel + $walker_width + $east_column}]
set row_height 0.27
set site_width 0.054
set band_height [expr {$port_band_rows * $row_height + ceil($macro_halo / $row_height) * $row_height}]
set die_height [expr {$slice_height + $strip_height + $band_height + 2 * $core_margin}]
set die_width [expr {max($aspect * $die_height, $least_width + 2 * $core_margin)}]
set die_height [expr {$die_width / $aspect}]

set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height))}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source [file join $platform openRoad make_tracks.tcl]
align_tracks

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set slice_y [expr {$core_y + $band_height}]
set core_right [expr {[$core xMax] / 1000.0}]
set walker_width [expr {$walker_width + ($core_right - $core_x) - $least_width}]
set walker_middle_channel [expr {$walker_middle_channel + ($core_right - $core_x) - $least_width}]
puts [format "floorplan: die %.2f x %.2f um, slices %.2f x %.2f um, walker column %.2f um" \
  $die_width $die_height $slice_width $slice_height $walker_width]

# Slices and walker column
# All slices are R0 so that their south pins keep the ascending order. They stand on the band
# of rows that holds a buffer for each south pin, with the halo between. The SRAMs hang from
# the north strip: index macros on the outside with pins facing in, the range table in
# two stacks whose pins face the middle channel, where the range compare sits. The two
# macros of a stack stand four rows apart, because a wire to the lowest pin of the upper one
# could not keep its spacing to the obstruction of the lower one where they abutted.
# Slice corners sit on a 0.432 um grid, the common pitch of sites and M5 tracks, so that
# their pins stay on the top's tracks. Rounding down keeps the channels at 12 um or less.
proc on_grid {value} {
  return [expr {floor($value / 0.432 + 1e-9) * 0.432}]
}
set first_x [on_grid [expr {$core_x + $west_column}]]
set walker_x [expr {$first_x + 2 * $slice_width + $slice_channel}]
set third_x [on_grid [expr {$walker_x + $walker_width}]]
set slice_x [list $first_x [on_grid [expr {$first_x + $slice_width + $slice_channel}]] \
  $third_x [on_grid [expr {$third_x + $slice_width + $slice_channel}]]]
foreach slice $slices position $slice_x {
  place_macro -macro_name [$slice getName] -location [list $position $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}

set macro_top [expr {$slice_y + $slice_height - $macro_halo}]
set x [expr {$walker_x + $macro_halo}]
place_macro -macro_name [[lindex $indexes 0] getName] -location [list $x [expr {$macro_top - $index_height}]] -orientation MY
set x [expr {$x + $index_width + $walker_side_channel}]
foreach range [lrange $ranges 0 1] level {1 2} {
  place_macro -macro_name [$range getName] \
    -location [list $x [expr {$macro_top - $level * $range_height - ($level - 1) * $sram_stack_gap}]] -orientation MY
}
set x [expr {$x + $range_width + $walker_middle_channel}]
foreach range [lrange $ranges 2 3] level {1 2} {
  place_macro -macro_name [$range getName] \
    -location [list $x [expr {$macro_top - $level * $range_height - ($level - 1) * $sram_stack_gap}]] -orientation R0
}
set x [expr {$x + $range_width + $walker_side_channel}]
place_macro -macro_name [[lindex $indexes 1] getName] -location [list $x [expr {$macro_top - $index_height}]] -orientation R0
foreach sram [concat $indexes $ranges] {
  $sram setPlacementStatus FIRM
}

# Rows, halos and taps
# Row pieces too short for a tap, as in the 12 um channels between slices, are dropped, so
# those channels carry wires only.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $min_layer-$max_layer

# The channels between slices 0 and 1 and between slices 2 and 3 carry wires only, so their
# row pieces and the taps on them go.
set channels {}
foreach pair {{0 1} {2 3}} {
  set west [[lindex $slices [lindex $pair 0]] getBBox]
  set east [[lindex $slices [lindex $pair 1]] getBBox]
  lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 - 1 && [$box xMax] <= $x1 + 1 && [$box yMax] <= $y1} {
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[[$inst getMaster] getName] eq $tap_master && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
            && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
puts "floorplan: $dropped row pieces dropped in the channels between slices"

# Each slice keeps a band of the halo's width free of cells on its open sides.
set halo [expr {int($macro_halo * 1000)}]
foreach slice $slices {
  set box [$slice getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [expr {[$box yMax] + $halo}]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
}

source [file join [file dirname [info script]] pdn.tcl]

# Pins
# Each south pin stands under the slice pin that its port feeds, so the top's pin order is
# the slices' order, slice 0 at the west.
foreach slice $slices {
  set slice_bottom [[$slice getBBox] yMin]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] yMin] != $slice_bottom} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] 0]
      place_pin -pin_name [$bterm getName] -layer $south_pin_layer -location $location -force_to_die_boundary
    }
  }
}

set east_x [expr {$core_right - $east_column}]
set invalidation_pins [concat inv_valid [port_bits inv_data*] inv_ready inv_done_valid \
  [port_bits inv_done_id*] inv_done_ready]
place_pin_row $invalidation_pins bottom $south_pin_layer [expr {$east_x + 2.0}] [expr {$core_right - 2.0}]

set west_pins [concat reg_req reg_write [port_bits reg_addr*] [port_bits reg_wdata*] reg_ack \
  [port_bits reg_rdata*] reg_clk reg_rst_n clk rst_n test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
# The west pins sit in the upper part of the edge, next to the north strip, because every
# net between them and the walker column runs east along the strip.
place_pin_row $west_pins left $west_pin_layer [expr {$slice_y + $slice_height - $west_pin_span}] \
  [expr {[$core yMax] / 1000.0 - 2.0}]

# Transport stages
# A slice's transport stage is the flops that drive or take its north pins, directly or
# through one gate (the reset gating of the control bits), leaving out the nets that reach
# ports or other slices (clock, reset, test and scan). Each slice's stage stays in the strip
# above it, out to the middle of the channels beside it, because in one region over the whole
# strip the placer drew them next to the walker column and left the whole way to the far
# slices' pins on their last hop (-158 ps routed). The middle stages of slices 0 and 3 are free.
proc stage_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend flops $inst
    } elseif {$depth > 0} {
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
          lappend flops {*}[stage_flops [$pin getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

set reach [expr {int(($slice_channel / 2 - 1.0) * 1000)}]
foreach slice $slices {
  set box [$slice getBBox]
  set name transport_[$slice getName]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {max([$box xMin] - $reach, [$core xMin])}] [$box yMax] \
    [expr {min([$box xMax] + $reach, [$core xMax])}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] yMax] != [$box yMax]} {
      continue
    }
    set blocks 0
    foreach term [$net getITerms] {
      incr blocks [[[$term getInst] getMaster] isBlock]
    }
    if {[llength [$net getBTerms]] == 0 && $blocks == 1} {
      lappend members {*}[stage_flops $net 1]
    }
  }
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  puts "floorplan: [llength [lsort -unique $members]] transport flops of [$slice getName] in the strip above it"
}

# Register port
# The reg_clk flops of the register port stay in the top of the west column beside their
# pins; the crossing to the clk side next to the register block has a whole clk cycle for
# its wire along the strip.
set register_flops {}
foreach iterm [[port_net reg_clk] getITerms] {
  set inst [$iterm getInst]
  lappend register_flops $inst
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated getInst] ne $inst} {
        lappend register_flops [$gated getInst]
      }
    }
  }
}
set region [odb::dbRegion_create $block register]
odb::dbBox_create $region [$core xMin] [expr {[[[lindex $slices 0] getBBox] yMax] - int($west_pin_span * 1000)}] \
  [expr {int(($core_x + $west_column) * 1000)}] [$core yMax]
set group [odb::dbGroup_create $region register]
foreach inst [lsort -unique $register_flops] {
  $group addInst $inst
}
puts "floorplan: [llength [$group getInsts]] reg_clk cells of the register port in the west column"

# Invalidation interface
# The invalidation ports have the longest budgets from outside (390 ps), so the flops that
# take or drive them stay in the south of the east column beside their pins, with the rest
# of their module, the instances that share their name prefix. The fence then leaves that
# module from a register, so its long way to the slices is wire alone.
set port_flops {}
foreach cell [concat \
    [get_fanout -from [get_ports {inv_valid inv_data* inv_done_ready}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {inv_ready inv_done_valid inv_done_id*}] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    lappend port_flops [get_full_name $cell]
  }
}
set prefix [lindex $port_flops 0]
foreach name $port_flops {
  while {[string first $prefix $name] != 0} {
    set prefix [string range $prefix 0 end-1]
  }
}
set prefix [string range $prefix 0 [string last . $prefix]]
if {$prefix eq ""} {
  error "the invalidation flops share no module"
}
set region [odb::dbRegion_create $block invalidation]
odb::dbBox_create $region [expr {int($east_x * 1000)}] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + int($slice_height * 1000 / 3)}]
set group [odb::dbGroup_create $region invalidation]
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}
puts "floorplan: [llength [$group getInsts]] cells of $prefix in the east column"

# Fence control
# Its fence goes to the transport stages of all four slices and its fence_done inputs come back
# from them, so it stays in the walker column just below the macros, under the middle channel
# that leads up to the strip, about equally far from every slice. Only the command comes from
# the invalidation port in the east, from flops, with a whole cycle for the wire.
set walker_bottom [expr {$macro_top - max($index_height, 2 * $range_height + $sram_stack_gap) - $macro_halo}]
set walker_centre [expr {$walker_x + $walker_width / 2.0}]
set region [odb::dbRegion_create $block fence]
odb::dbBox_create $region [expr {int(($walker_centre - $fence_width / 2.0) * 1000)}] \
  [expr {int(($walker_bottom - $fence_height) * 1000)}] [expr {int(($walker_centre + $fence_width / 2.0) * 1000)}] \
  [expr {int($walker_bottom * 1000)}]
set group [odb::dbGroup_create $region fence]
foreach inst [$block getInsts] {
  if {[string match u_fence_control.* [$inst getName]]} {
    $group addInst $inst
  }
}
puts [format "floorplan: %d cells of the fence control below the walker macros, %.1f to %.1f um" \
  [llength [$group getInsts]] [expr {$walker_centre - $fence_width / 2.0}] [expr {$walker_centre + $fence_width / 2.0}]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# Scan flops
# The chains leave the last slice on nets of their own, because the top's clk flops are
# stitched in between them and the scan output ports after placement.
scan_swap scan_en
for {set index 0} {$index < $scan_chains} {incr index} {
  set slice_output ""
  foreach iterm [[port_net "scan_out\[$index\]"] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set slice_output $iterm
    }
  }
  if {$slice_output eq ""} {
    error "scan_out\[$index\] is not driven by a slice"
  }
  $slice_output disconnect
  $slice_output connect [odb::dbNet_create $block "slice_scan_out_$index"]
}

save_stage [file join $build floorplan] floorplan
