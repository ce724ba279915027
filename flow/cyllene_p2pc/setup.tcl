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
  libs [dict create SS [file join $slice_folder p2pc_slice_ss.lib] TT [file join $slice_folder p2pc_slice_tt.lib] \
  FF [file join $slice_folder p2pc_slice_ff.lib]]]]

# THREADS is pinned by the make recipes, so that a run repeats exactly.
set_thread_count $::env(THREADS)
source [file join $root flow common libraries.tcl]
source [file join $root flow common pins.tcl]
source [file join $root flow common scan.tcl]
source [file join $root flow common spares.tcl]
source [file join $root flow common stage.tcl]
source [file join $root flow common clocks.tcl]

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
# Columns and rows are as many as leave at most bump_edge from the die's edges to the outer
# bumps, because the cells beyond an outer column are fed from one side only.
set bump_edge 35.0
set bump_pad 16.0
# feed points on a bump's strap at the pad's centre and this share of its width above and below
set bump_feed_share 0.375
set west_pin_layer M4
# height of the west edge, from the strip down, that holds the west pins and the reg_clk flops
set west_pin_span 120.0
# the fence control's area under the walker macros
set fence_width 60.0
set fence_height 40.0

# routing
set min_layer M2
set max_layer M7
# Clock nets keep to M5 and up. Estimates price a clock wire by the layers of this range,
# not by set_wire_rc -clock, and with M4 in it the trunk's straight runs were priced mostly
# as M4 (20 ohm/um) where the router puts them on M6 (12 ohm/um).
set clock_min_layer M5

# placement
set density 0.60
# The band's port buffers are SLVT, because every path between a south pin and a slice passes
# one, and the slices' budgets allow the top 15 ps for it: the RVT BUFx2 took 23 to 30 ps at SS.
set port_buffer BUFx2_ASAP7_75t_SL
# buffer tree of rst_n: buffers at most reset_step apart, and sinks within reset_group_reach of
# one another on one branch
set reset_buffer BUFx12f_ASAP7_75t_L
set reset_step 100.0
set reset_group_reach 20.0
set case_ports {scan_en test_mode}
set scan_chains 8
set scan_column 10.0
# Chain 0 ends in the walker column, 470 um of wire from its pin, so the output buffers at the
# scan pins drive the pin's load with a stronger cell: a BUFx2 took 62 ps of the 285 ps budget
# that scan_out keeps in func (top layout run T30).
set scan_out_buffer BUFx4f_ASAP7_75t_SL
set sync_first_stage {stage1}
set spare_share 0.015
# instance growth from spare insertion to the final layout: 62,868 instances after the ECO
# against about 35,200 when the spares went in (1.79 in layout run T17), less for a shallower
# clock tree and fewer hold buffers
set spare_growth 1.6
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
# At the trunk's loads of 20 to 40 fF a BUFx12f is faster than a BUFx16f or BUFx24 of its
# threshold, whose larger output stages pay off only above about 50 fF, which the centre
# buffer drives. The trunk's dozen cells are SLVT, which took 42 ps off the way to the slices
# against LVT.
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_hub_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_layers M6-M7
# The balance step's delay buffers are LVT like the leaves below them. RVT ones, which slow down
# more than LVT from FF to SS, balanced the branches at SS only: the walker's chain of six left its
# 9,600 leaves, most of the mean, early at FF, so that the port registers of branches without a
# chain stood up to 45 ps after the mean there (port skew at FF, T32 to T36).
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The SRAM clock gates stand where the macros' own clock buffers (BUFx4 RVT) stood. At an SRAM
# clock pin this gate delays about as that buffer did (97 against 93 ps at SS, 45 against 48 ps at FF).
set sram_clock_gate ICGx3_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder keeps 55 ps of its skew limit back for routing; at 30 ps it balanced by
# depth, and the top's flops stood about 860 ps behind the clock pin. At 65 ps they stood about
# 735 ps behind it in layout run T17, which took about 12 ps of derate off every port path at SS.
set clock_skew 65
# Leaves aim at 45 ps at SS, about 32 ps at TT against the 60 ps limit there, so that they
# take larger clusters than at the libraries' 33 ps and the trees need fewer levels.
set clock_leaf_slew 45
# Buffers at most 170 um apart give about the least delay per micron on M6 at SS (0.34 ps/um
# with the SLVT BUFx12f), which changes by under 3% from 140 to 200 um.
set clock_trunk_step 170.0
set clock_balance_rounds 8
# most delay buffers a branch gets in one round of balancing
set clock_delay_limit 30
# delay of one of them at SS, as the balance step measured it
set clock_buffer_delay 24.0
# Hold repair behind the tree aims at 0 ps at SS and FF. A 10 ps margin put up to 220 ps of
# hold buffers on the fence control's sum paths, whose setup then missed by 110 ps.
set hold_margin 0

# routing and finishing
# most hold buffers that an ECO round may add, in percent of the instances
# Without the crosstalk cures the top has about 7,000 fewer instances, and 4% (2,285 buffers) left
# 14 register-port inputs up to 2 ps short of hold at sign-off (T34).
set eco_hold_buffer_percent 5.0
# Sign-off read the ECO's last endpoints up to 3 ps worse than the flow's timer (top layout
# run T21), so the ECO aims a little past both targets (ps). Flat timing read hold into the slices
# 2.5 ps worse than the top with the slices' views (-2.1 against +0.4 ps at FF, T32), so hold
# aims 6 ps past.
set eco_setup_margin 10
set eco_hold_margin 6
# Input-port endpoints that the ECO's timer reads within this hold slack at FF get a buffer (ps),
# where their setup slack at SS is at least the second figure. Sign-off read them up to 7.4 ps
# worse on T41, and the buffer takes about 20 ps of setup at SS: at a margin of 12 ps it took one
# endpoint from +29 to +8.7 ps of setup for hold that it did not need.
set eco_port_hold_margin 10
set eco_port_hold_setup 30
# Setup that hold padding leaves in hand on the data inputs, on top of the constraints, for sign-off's
# own pick of their reference register: T43's padding left +12.4 ps by this timer and -0.4 ps at
# sign-off (ps).
set eco_port_setup_margin 20
set port_hold_buffer BUFx2_ASAP7_75t_L
# Rows of each threshold voltage take fillers and decaps of their own.
set filler_masters {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}
