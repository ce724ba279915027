# p2pc_slice: inputs and settings by stage

set design p2pc_slice
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set build [file join $::env(BUILD_ROOT) $design]
set macro_masters {fakeram7_64x256}
set block_views {}

# THREADS is pinned by the make recipes, so that a run repeats exactly.
set_thread_count $::env(THREADS)

# Every step times the slow and the fast corner, so that hold is repaired where it is
# tightest. The views set their one corner before they read these settings.
if {![info exists kit_corners]} {
  set kit_corners {SS FF}
}
source [file join $root flow common libraries.tcl]
source [file join $root flow common pins.tcl]
source [file join $root flow common scan.tcl]
source [file join $root flow common spares.tcl]
source [file join $root flow common stage.tcl]
source [file join $root flow common clocks.tcl]
source [file join $root flow common routing.tcl]

# floorplan
set site asap7sc7p5t
set utilization 0.62
set growth 0.13
set spare_share 0.015
# instance growth from spare insertion to the routed layout: 81,562 instances against about
# 73,300 when the spares went in (layout run L9)
set spare_growth 1.1
set aspect [expr {251.0 / 116.0}]
set macro_halo 2.0
set macro_gap 1.08
set core_margin 1.08
set south_share 0.6
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5

# routing
# M7 and above stay free for the top. Clock nets keep to M4 and up, whose resistance the tree
# was built for.
set min_layer M2
set max_layer M6
set clock_min_layer M4
set route_adjustment 0.25
# Setup repair on global routes aims 20 ps past the target, since the extracted wires have
# come out up to 15 ps worse on the bank pipelines. The slice's timing view takes its minimum
# period from the worst register path on those wires, and the top checks the period against
# it: at 10 ps the view asked for 713.7 ps (layout run L11).
set route_setup_margin 20
set route_slew_margin 20
set route_cap_margin 10
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# placement
# Repair aims this far past the budgets of the south ports (ps), for the top's clock derates on
# their paths (the constraints give the reason). The views are written without it.
set ::south_margin 70
set density 0.70
# Repair at placement cuts wires longer than this (um). A 147 um net from one buffer to the reset
# synchronizer's bypass gates came out at 343 to 363 ps of slew against the 320 ps limit once
# extracted, also with 35% of slew margin on global routes (L12, L13).
set max_wire_length 100
set port_band_depth 10.0
set port_buffer BUFx4_ASAP7_75t_L
set case_ports {scan_en test_mode}
set scan_clock clk
set scan_chains 8
set sync_first_stage {stage1}
set spare_pitch 30.0
# Sites are chosen 5 um inside the 25 um reach, for the moves of legalization.
set spare_reach 20.0
set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_flops 2
set spare_least_gates 4

# clock tree
# LVT buffers: against RVT they took the insertion delay from about 435 to 340 ps, and with it
# the 5% derate on the unshared part of the tree, which had cost the routed slice 9 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
# The SRAM clock gates stand where the macros' copies of their leaf buffers stood. At an SRAM
# clock pin this gate delays about as a BUFx6f leaf does (46 against 44 ps at SS, 26 against 24 ps
# at FF), so the macros keep the flops' arrival.
set sram_clock_gate ICGx5_ASAP7_75t_SL
set hold_margin 10
