# p2pc_slice, functional mode (ps, fF)

# clk
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds the scan enable and the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {hdr*_ready verdict*_valid verdict*_data*}]
set_load 10 [get_ports {walk_* fence_done events* stray_retire* scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header, verdict and retire ports face the switch's header block through the top level. The top
# spends up to 15 ps between its south pins and ours (a port buffer and a few um of wire, since the
# slice sits at the south edge), so each of the top's budgets (250, 285 and 355 ps) grows by 15 ps.
# The layout flow sets south_margin, by which its repair aims past these budgets: at the top the
# 5% derates on the clock paths to the slice and to the register that the top's budgets count
# from take up to 77 ps of them, which these budgets leave out. Sign-off and the slice's timing
# views read the budgets as they stand.
if {![info exists ::south_margin]} {
  set ::south_margin 0
}
set south_inputs [get_ports {hdr*_valid hdr*_data* hdr*_tag* verdict*_ready}]
set_input_delay {*}$outside -max [expr {265 + $::south_margin}] $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set retire_inputs [get_ports {retire*_valid retire*_tag*}]
set_input_delay {*}$outside -max [expr {370 + $::south_margin}] $retire_inputs
set_input_delay {*}$outside -min 0 $retire_inputs
set south_outputs [get_ports {hdr*_ready verdict*_valid verdict*_data*}]
set_output_delay {*}$outside -max [expr {300 + $::south_margin}] $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Walker, fill, fence, event and enable ports run from flop to flop between the slice and the top's
# transport stage in the north strip. The long wire is on the top's side, so the top takes 400 ps of
# the 688 ps left after uncertainty, and the slice keeps 288 ps for a flop next to its pin.
set north_inputs [get_ports {fill_valid fill_data* fence_start fence_lift fence_data* check_enable}]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {walk_valid walk_data* fence_done events* stray_retire*}]
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# test ports
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 250 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 285 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asserted asynchronously and released through the slice's own two-stage synchronizer, so
# the release is timed from the synchronizer. The raw reset keeps a bound of one clock period to the
# synchronizer, the slice's half of the top's bound.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous reset, since its release is synchronized.
set_false_path -hold -from [get_ports rst_n]
