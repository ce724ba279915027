# cyllene_p2pc, scan shift mode (ps, fF)

# clk and reg_clk from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# Chain 8 and the register port and reset belong to reg_clk, every other port to clk.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk reg_clk}] $register_inputs]]
set core_outputs [delete_from_list [all_outputs] $register_outputs]

# every port from and to the tester
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$register_side -max 3000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 3000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# The chains stay inside one clock domain, so the only paths between clk and reg_clk are the
# functional crossings of the register handshake. They keep the bound of the functional mode.
set_max_delay 709 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is not checked across the two tester clocks, as in the functional mode.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
