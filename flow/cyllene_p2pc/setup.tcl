# cyllene_p2pc: inputs and settings by stage

set design cyllene_p2pc
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set build [file join $::env(BUILD_ROOT) $design]
set macro_masters {fakeram7_2048x39 fakeram7_256x256}

# Slice views: the routed slice's once it has written them, else the placed slice's. The
# placed view times the slice with an ideal clock, so it also serves as the reference from
# which the slice's clock insertion delay is read.
set slice_placed [file join $::env(BUILD_ROOT) p2pc_slice place]
set slice_folder [file join $::env(BUILD_ROOT) p2pc_slice route]
if {![file exists [file join $slice_folder p2pc_slice.lef]] || ![file exists [file join $slice_folder p2pc_slice_ss.lib]]} {
  set slice_folder $slice_placed
}
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  set slice_folder [file normalize $::env(SLICE_VIEWS)]
}
set block_views [list [dict create lef [file join $slice_folder p2pc_slice.lef] lib [file join $slice_folder p2pc_slice_ss.lib] \
  libs [dict create SS [file join $slice_folder p2pc_slice_ss.lib] FF [file join $slice_folder p2pc_slice_ff.lib]]]]

# THREADS is pinned by the make recipes, so that a run repeats exactly.
set_thread_count $::env(THREADS)
source [file join $root flow common libraries.tcl]
source [file join $root flow common pins.tcl]
source [file join $root flow common scan.tcl]
source [file join $root flow common spares.tcl]
source [file join $root flow common stage.tcl]

# floorplan
set site asap7sc7p5t
set aspect 2.5
set core_margin 1.08
set strip_height 25.0
set slice_channel 12.0
# rows under the slices for the buffers of the south pins
set port_band_rows 4
set west_column 20.0
set east_column 20.0
# The side channels carry the index SRAMs' pin wires up into the strip, where they meet
# its busiest stretch; at 10 um their mouths did not route.
set walker_side_channel 20.0
set walker_middle_channel 24.0
set macro_halo 2.0
set sram_stack_gap 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set south_pin_layer M5
# bump array over the die, VDD and VSS alternating, M9 pads of 16 um
set bump_pitch 40.0
set bump_columns 19
set bump_rows 7
set bump_pad 16.0
set west_pin_layer M4
# height of the west edge, from the strip down, that holds the west pins and the reg_clk flops
set west_pin_span 120.0

# routing
# Clock nets keep to M4 and up, whose resistance is near the M5 figure that the tree was
# built and balanced with; the lower layers have two to three times as much.
set min_layer M2
set max_layer M7
set clock_min_layer M4

# placement
set density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set case_ports {scan_en test_mode}
set scan_chains 8
set scan_column 10.0
set sync_first_stage {stage1}
set spare_share 0.015
set spare_pitch 35.0
# Sites are chosen 5 um inside the 25 um reach, for the moves of legalization.
set spare_reach 20.0
set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_flops 1
set spare_least_gates 3

# clock tree
# The trunk and its branches are our own buffers, the tree builder makes the leaves below
# the region taps, and the balance step adds delay buffers in front of whichever branch is
# early.
set clock_trunk_buffer BUFx12f_ASAP7_75t_R
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_sram_buffer BUFx4_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The tree builder keeps 55 ps of its skew limit back for routing; at 30 ps it balanced by
# depth, and the top's flops stood about 860 ps behind the clock pin. At 65 ps they stand about
# 735 ps behind it, which takes about 12 ps of derate off every port path at SS.
set clock_skew 65
set clock_trunk_step 110.0
set clock_balance_rounds 8
# most delay buffers a branch gets in one round of balancing
set clock_delay_limit 30
# delay of one of them at SS, as the balance step measured it
set clock_buffer_delay 32.0
# Hold repair behind the tree aims at 0 ps at SS and FF. A 10 ps margin put up to 220 ps of
# hold buffers on the fence control's sum paths, whose setup then missed by 110 ps.
set hold_margin 0

# routing and finishing
# most hold buffers that an ECO round may add, in percent of the instances
set eco_hold_buffer_percent 1.0
# Rows of each threshold voltage take fillers and decaps of their own.
set filler_masters {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}
