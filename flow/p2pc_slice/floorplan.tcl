# p2pc_slice floorplan: outline, SRAM columns, taps, grid, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Outline from the cell area
# The core is sized so that the cells after scan replacement, spares, repair, the clock tree
# and hold buffers fill the rows that the SRAMs and their halos leave to the utilization
# target. The growth allowance is what a trial took from scan netlist to placement (6%) and
# what timing repair and hold buffers add after it.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
}
set scan_area [scan_area_added]
set final_area [expr {($cell_area + $scan_area) * (1.0 + $growth) * (1.0 + $spare_share)}]

set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]
set column_width [expr {$sram_width + $macro_halo}]
set column_slots [expr {[llength $srams] / 2}]
set column_height [expr {$column_slots * $sram_height + ($column_slots - 1) * $macro_gap + 2 * $macro_halo}]
set keepout_area [expr {2 * $column_width * $column_height}]
set core_area [expr {$final_area / $utilization + $keepout_area}]

set row_height 0.27
set site_width 0.054
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]
set height [expr {max($height, $column_height + 20.0)}]
set width [expr {max($width, 2 * $column_width + 20.0)}]
set rows [expr {int(ceil($height / $row_height))}]
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, expected %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_area $final_area $width $height]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space [list $core_margin $core_margin 0 0]
source [file join $platform openRoad make_tracks.tcl]
align_tracks
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]

# SRAM columns
# Each column holds one macro a bank. The first half of the banks stands against the west edge,
# mirrored so that their pins face east, and the second half against the east edge with their pins
# facing west; the two macros of a bank are stacked. With an odd number of banks the middle bank
# takes the middle slot of both columns, one macro in each, and its pipeline sits between them at
# mid-height beside the miss queue. The south band is larger than the north one because it holds
# the ingress, crossbar, output queues and tag tables. Stacked macros stand four rows apart,
# because the router can't reach a pin next to a macro's edge on M4 when the neighbour's
# obstruction abuts it.
set pairs {}
set sorted [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
for {set index 0} {$index < [llength $sorted]} {incr index 2} {
  lappend pairs [lrange $sorted $index [expr {$index + 1}]]
}
set banks [llength $pairs]
set half [expr {$banks / 2}]
set odd [expr {$banks % 2}]
set lower [expr {($half + 1) / 2}]
set spare_height [expr {$height - $column_slots * $sram_height - ($column_slots - 1) * $macro_gap}]
set column_y [expr {$core_y + round($spare_height * $south_share / $row_height) * $row_height}]
set west_x $core_x
set east_x [expr {$core_right - $sram_width}]

for {set bank 0} {$bank < $banks} {incr bank} {
  set pair [lindex $pairs $bank]
  if {$odd && $bank == $half} {
    set y [expr {$column_y + 2 * $lower * ($sram_height + $macro_gap)}]
    lassign $pair west_sram east_sram
    place_macro -macro_name [$west_sram getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [$east_sram getName] -location [list $east_x $y] -orientation R0
    $west_sram setPlacementStatus FIRM
    $east_sram setPlacementStatus FIRM
    continue
  }
  set west [expr {$bank < $half}]
  set x [expr {$west ? $west_x : $east_x}]
  set orientation [expr {$west ? "MY" : "R0"}]
  set position [expr {$west ? $bank : $bank - $half - $odd}]
  set slot [expr {2 * $position + ($position >= $lower ? $odd : 0)}]
  foreach sram $pair {
    set y [expr {$column_y + $slot * ($sram_height + $macro_gap)}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
    $sram setPlacementStatus FIRM
    incr slot
  }
}

# Rows, halos and taps
# Rows are cut a halo away from the SRAMs, which keeps their pin edge free for buffers.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $min_layer-$max_layer

source [file join [file dirname [info script]] pdn.tcl]

# Pins
# The south edge follows the header-processing block's order, port 0 then port 1, each as
# header, retire and verdict with bits ascending. The walker and fence side is on the north
# edge with the clock in its middle.
proc port_pins {port} {
  concat hdr${port}_valid [port_bits hdr${port}_data*] [port_bits hdr${port}_tag*] hdr${port}_ready \
    retire${port}_valid [port_bits retire${port}_tag*] \
    verdict${port}_valid [port_bits verdict${port}_data*] verdict${port}_ready
}
set edge_gap 2.0
set south_pins [concat [port_pins 0] [port_pins 1]]
place_pin_row $south_pins bottom $pin_layer [expr {$core_x + $edge_gap}] [expr {$core_right - $edge_gap}]

set middle [expr {($core_x + $core_right) / 2.0}]
set walker_pins [concat walk_valid [port_bits walk_data*] fill_valid [port_bits fill_data*]]
set fence_pins [concat fence_start fence_lift [port_bits fence_data*] fence_done \
  [port_bits events0*] [port_bits events1*] stray_retire0 stray_retire1 check_enable \
  rst_n scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_pin_row $walker_pins top $pin_layer [expr {$core_x + $edge_gap}] [expr {$middle - 1.0}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle $die_top] -force_to_die_boundary
place_pin_row $fence_pins top $pin_layer [expr {$middle + 1.0}] [expr {$core_right - $edge_gap}]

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
scan_swap scan_en

save_stage [file join $build floorplan] floorplan
