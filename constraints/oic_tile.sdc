source /opt/signoff/sdc.tcl

# Sign-off names the mode. The layout flow and synthesis read functional clocks with scan_en left
# free, so that shift paths are timed and repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
set core_period 800.0
if {$mode eq "shift"} {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan enable
if {$mode eq "func"} {
    # scan_en rises only in shift mode, where it also opens every clock gate through its test enable
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The tile's inputs come from spine registers, repeaters or the neighbour's pin register: a BUFx4
# stands for them. Its outputs see at most a spine register or the neighbour's chain stage with
# about 25 um of wire, 5 fF. Timing views are written without the driver, which would be counted
# into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# early inputs
# The integration notes give the chip the inputs' hold slack as its allowance for early arrival.
# The ECO stage sets INPUT_HOLD_ALLOWANCE so that its repair keeps that slack: every input then
# arrives that much sooner in its timing. Sign-off and the hand-off views read the plain budget.
set input_min 0
if {[info exists ::env(INPUT_HOLD_ALLOWANCE)]} {
    set input_min [expr {-$::env(INPUT_HOLD_ALLOWANCE)}]
}

# port budgets
# Every output is a register at its pin, which keeps register_to_pin for its clock to output and
# port buffer; the rest of the cycle belongs to the receiver. Inputs launched in the spine arrive
# after a register and up to 95 um of spine wire with repeaters.
set outside [at_mean_arrival clk_core]
set register_to_pin 165
set spine_wire 100

# lane inputs from the spine
set lane_inputs [get_ports {lane_reset lane_skew* lane_valid lane_code* lane_nprev* lane_switch lane_pole* lane_state*}]
set_input_delay {*}$outside -max [expr {$register_to_pin + $spine_wire}] $lane_inputs
set_input_delay {*}$outside -min $input_min $lane_inputs

# coefficient word from the lane copy
# It leaves the lane copy's read port about 310 ps after the clock at the slow corner (its
# generated view), then crosses the spine wire.
set coef_read_access 310
set coef_data [get_ports lane_coef_data*]
set_input_delay {*}$outside -max [expr {$coef_read_access + $spine_wire / 2}] $coef_data
set_input_delay {*}$outside -min $input_min $coef_data

# chain input
# It goes through the multiply-add in the same cycle. Lane i takes it from lane i-1's pin register
# over a channel of at most 10 um. Lane 4 takes it from the hop register in the spine, up to
# 10 um away and behind a port buffer of the top; that is the worse feed, and every tile is closed
# with it.
# The hop is one path from the feeding register to this tile's partial-sum register, which flat
# timing of the top checks with the setup uncertainty once. The feeding side's output budget
# already holds the uncertainty, so the input budget gives it back.
set hop_feed 30
set hop_uncertainty 25
set chain_in [get_ports chain_in_ps*]
set_input_delay {*}$outside -max [expr {$register_to_pin + $hop_feed - $hop_uncertainty}] $chain_in
set_input_delay {*}$outside -min $input_min $chain_in

# outputs to the spine and to the neighbour
set lane_outputs [get_ports {lane_coef_read lane_coef_addr* lane_out_valid lane_out_code* lane_out_corr* chain_out_ps*}]
set_output_delay {*}$outside -max [expr {$core_period - $register_to_pin}] $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# scan ports
# The chains end anywhere in the tile and reach the east edge through the top, so both sides get
# an equal share in every mode.
set scan_share [expr {0.3 * $core_period}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_share $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $scan_share $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$mode ne "func"} {
    set_input_delay {*}$outside -max $scan_share [get_ports scan_en]
    set_input_delay {*}$outside -min $input_min [get_ports scan_en]
}
