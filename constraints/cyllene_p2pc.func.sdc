# cyllene_p2pc, functional mode (ps, fF)

# clk
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk, asynchronous to clk
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Functional mode holds the scan enable and the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {hdr*_ready verdict*_valid verdict*_data*}]
# inv_done_ready is an input, so the invalidation outputs are named one by one.
set_load 10 [get_ports {inv_ready inv_done_valid inv_done_id* reg_ack reg_rdata* scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram7_64x256 fakeram7_2048x39 fakeram7_256x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# headers and verdicts from the abutting header block
set header_inputs [get_ports {hdr*_valid hdr*_data* hdr*_tag* verdict*_ready}]
set_input_delay {*}$outside -max 250 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set header_outputs [get_ports {hdr*_ready verdict*_valid verdict*_data*}]
set_output_delay {*}$outside -max 285 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# egress retires
set retire_inputs [get_ports {retire*_valid retire*_tag*}]
set_input_delay {*}$outside -max 355 $retire_inputs
set_input_delay {*}$outside -min 0 $retire_inputs

# invalidations from the management unit
set invalidation_inputs [get_ports {inv_valid inv_data* inv_done_ready}]
set_input_delay {*}$outside -max 390 $invalidation_inputs
set_input_delay {*}$outside -min 0 $invalidation_inputs
set invalidation_outputs [get_ports {inv_ready inv_done_valid inv_done_id*}]
set_output_delay {*}$outside -max 390 $invalidation_outputs
set_output_delay {*}$outside -min 0 $invalidation_outputs

# register port on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -max 1600 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -max 1600 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# test ports
# Chain 8 holds the reg_clk flops, so its ports count from reg_clk like the register port.
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$outside -max 250 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 285 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set_input_delay {*}$register_side -max 250 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 285 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[8]}]

# scan links between the slices
# A scan flop's next state is D while its SE is 0, and in func scan_en holds SE at 0 on every scan
# flop of the slices, so no value on SI reaches a register. The kit's scan flops still check SI
# against the clock in every mode, so the links from one slice's scan_out to the next slice's scan_in
# are false in func, and are timed in shift. The proof is the equivalence check of the routed top and of
# each slice with the RTL, which holds scan_en at 0 and finds every register's next state and every
# output equal to the RTL's, where no scan input exists. The exception goes through the pins rather
# than to them, so that it also holds in the flat netlist, where they are a module's pins and no
# endpoints.
set_false_path -through [get_pins {u_slice1/scan_in* u_slice2/scan_in* u_slice3/scan_in*}]

# Both resets are asserted asynchronously and released through two-stage synchronizers, one in each
# slice and one in each clock domain of the top, so the release is timed from the synchronizers. The
# raw resets only have to reach every synchronizer well within their minimum length of four clock
# cycles. Two clk periods leave the slices one period inside and the top one period to carry rst_n
# across the die.
set_max_delay 1418 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold is not checked on the asynchronous resets, since their release is synchronized.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register handshake crosses between reg_clk and clk on level request and acknowledge signals
# through two-stage synchronizers, and the address, data and read data stay stable while the level
# that qualifies them crosses. One clk period bounds the skew between those bits and the level.
set_max_delay 709 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked across the asynchronous clocks, since every crossing is synchronized or qualified.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
