# Synthesis of one level at SS: gatesyn tools/synth.tcl TOP OUT_DIR SDC BLOCK_LIB RTL_FILES..

lassign $argv top out_dir sdc block_lib
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir/reference

set_thread_count 4

# standard cells at SS, RVT first
# The first library sets the units (ps, fF), and flops and clock gates are read from RVT alone, so
# every register and gate stays RVT. LVT and SLVT add only combinational cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# macros last
set macros {fakeram7_64x256}
if {$top eq "cyllene_p2pc"} {
    lappend macros fakeram7_2048x39 fakeram7_256x256
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# the placed slice's timing view at the top, where given
if {$block_lib ne "none"} {
    read_liberty $block_lib
}

# cells left to layout or barred
# Scan flops and clock gates come in only where the RTL or the scan step places them. DFFHQx4 has
# no scan twin, and the platform bars its weakest (xp) sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers kept by name
# Registers that are constant or equal from reset stay, so the sign-off's RTL comparison can pair
# every register of the RTL with a flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# The next-state modules of the lane priority and the fenced flag keep their gates and ports,
# because stepping A1 replaces those gates with spare cells. Each bank's lane arbiter keeps its
# module too, so that the priority's conflict term stays a net of its own.
if {$top eq "p2pc_slice"} {
  set_keep_hierarchy p2pc_lane_arbiter
  set_keep_hierarchy p2pc_priority_next
} else {
  set_keep_hierarchy p2pc_sticky_next
}
set boxes {}
if {$top eq "cyllene_p2pc" && $block_lib eq "none"} {
    set boxes [list -blackbox p2pc_slice]
}
read_rtl -top $top {*}$boxes $rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Port delays count from the mean clock arrival at the registers, so the registers' clock is taken
# at the ports' time. Without this the estimate charged the whole clock tree (159 ps) to every port
# path and missed the slice's clock by 101 ps on paths that sign-off times 150 ps shorter.
set_clock_latency 0 [all_clocks]

# instantiated clock gates, also those always enabled
set gates [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# High effort gave 5% fewer cells on the slice for four times the run time (40 s).
synthesize -effort high -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt

# threshold mix
set counts [dict create R 0 L 0 SL 0 other 0]
set registers 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
    if {[string match DFF* $name]} {
        incr registers
    }
}
set total [expr [join [dict values $counts] +]]
set slvt_percent [expr {100.0 * [dict get $counts SL] / $total}]
set report [open $out_dir/threshold.rpt w]
puts $report [format "cells %d registers %d RVT %d LVT %d SLVT %d macros_and_blocks %d SLVT_percent %.1f" \
    $total $registers [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other] $slvt_percent]
close $report
puts [format "threshold mix: %d cells, %.1f%% SLVT" $total $slvt_percent]

# The specification allows SLVT in at most 28% of the cells.
set slvt_limit 28.0
if {$slvt_percent > $slvt_limit} {
    puts [format "Error: SLVT share %.1f%% is over the limit of %.1f%%" $slvt_percent $slvt_limit]
    exit 1
}
