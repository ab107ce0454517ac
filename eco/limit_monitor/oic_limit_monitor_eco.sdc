create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# frozen registers
# The inputs are the frozen registers' outputs, up to 400 um from the monitor across the spine.
set_input_delay 200 -clock clk_core [get_ports {core_reset_qn dac_valid_qn dac_corr_qn* state_qn* access_*}]

# read data register
# The released read multiplexer settles late in the cycle, so the monitor's word joins it last.
set_input_delay 500 -clock clk_core [get_ports released_rdata_*]
set_output_delay 100 -clock clk_core [get_ports read_data_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
