source /opt/signoff/sdc.tcl

# Sign-off names the mode. The layout flow and synthesis read functional clocks with scan_en left
# free, so that shift paths are timed and repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period 800.0
set register_period 4000.0
if {$mode eq "shift"} {
    set core_period 10000.0
    set register_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# scan enable
if {$mode eq "func"} {
    # scan_en rises only in shift mode, where it also opens every clock gate through its test enable
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# A BUFx4 stands for the neighbouring blocks' port buffers and the chip's clock and reset leaves.
# Each output sees an input buffer of the serializer, the adjacent channel or the register master
# with about 50 um of wire, 10 fF.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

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

# compute clock interfaces
set core_outside [at_mean_arrival clk_core]

# sample input, south edge
set samples [get_ports {smp_valid smp_code*}]
set_input_delay {*}$core_outside -max 320 $samples
set_input_delay {*}$core_outside -min $input_min $samples

# pass-through, south edge in and north edge out
set through_in [get_ports thru_in_*]
set_input_delay {*}$core_outside -max 440 $through_in
set_input_delay {*}$core_outside -min $input_min $through_in
set through_out [get_ports thru_out_*]
set_output_delay {*}$core_outside -max 440 $through_out
set_output_delay {*}$core_outside -min 0 $through_out

# DAC codes, north edge
set dac [get_ports dac_*]
set_output_delay {*}$core_outside -max 360 $dac
set_output_delay {*}$core_outside -min 0 $dac

# observation samples, west edge
set observation [get_ports obs_*]
set_input_delay {*}$core_outside -max 400 $observation
set_input_delay {*}$core_outside -min $input_min $observation

# register port, west edge
set register_outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 1800 $register_inputs
set_input_delay {*}$register_outside -min $input_min $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max 1800 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan ports, east edge
# The chains start and end anywhere in the tiles and the spine, so both sides get an equal share
# in every mode. Chains never mix clock domains, and the stitch gives the register domain the last
# chain, so the last scan_in and scan_out are timed against clk_reg and the others against
# clk_core. scan_en serves both domains.
set scan_share [expr {0.3 * $core_period}]
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set register_scan_inputs [get_ports "scan_in\[$register_chain\]"]
set register_scan_outputs [get_ports "scan_out\[$register_chain\]"]
set scan_outputs [get_ports scan_out*]
foreach outside [list $core_outside $register_outside] inputs [list $core_scan_inputs $register_scan_inputs] \
    outputs [list $core_scan_outputs $register_scan_outputs] {
    set_input_delay {*}$outside -max $scan_share $inputs
    set_input_delay {*}$outside -min $input_min $inputs
    set_output_delay {*}$outside -max $scan_share $outputs
    set_output_delay {*}$outside -min 0 $outputs
}
if {$mode ne "func"} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_outside -max $scan_share $scan_enable
    set_input_delay {*}$core_outside -min $input_min $scan_enable
    set_input_delay {*}$register_outside -max $scan_share -add_delay $scan_enable
    set_input_delay {*}$register_outside -min $input_min -add_delay $scan_enable
}
if {$mode eq "func"} {
    # scan_out carries chain data only while shifting; in func mode the last flops of the chains
    # hold functional state that nothing outside reads, so their paths to the east edge are not
    # setup-timed at the compute period. Shift mode times them at 10 ns; hold stays checked.
    set_false_path -setup -to $scan_outputs
    # scan_in reaches only SI pins, which scan_en held low leaves unselected in func mode, so it
    # has no setup relation at the compute period. Shift mode times it at 10 ns; hold stays checked.
    set_false_path -setup -from [get_ports scan_in*]
}
if {$mode eq "flow"} {
    # The layout flow times one mode. Scan ports and scan_en are timed at 10 ns by sign-off's shift
    # mode, so the flow takes them out of its setup repair across the die, while the shift paths
    # between flops stay timed for hold.
    set_false_path -setup -from [get_ports {scan_en scan_in*}]
    # as above, the chain ends only reach the east edge at the shift period
    set_false_path -setup -to $scan_outputs
}

# resets
# Both resets are asynchronous and reach only the first flops of their synchronizers, so they
# have no hold relation to the clocks that sample them. Each is bounded to one compute clock
# period, which the minimum reset lengths allow for.
# rst_core_n enters at the south centre; its synchronizer samples it on clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous input, no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n enters at the west edge; the bridge samples it on clk_reg and on clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n]
# asynchronous input, no hold relation to clk_reg or clk_core
set_false_path -hold -from [get_ports rst_reg_n]

# register bridge crossings
# clk_reg and clk_core are asynchronous. Request and acknowledge cross through two-flop
# synchronizers; address, write data and read data are held stable until the synchronized
# handshake qualifies them. Each direction is bounded to one compute clock period, so every bit of
# a held word settles well within the synchronizer's two cycles.
# request, address and write data into the compute domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# unrelated clocks, no hold relation from clk_reg to clk_core
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# acknowledge and read data into the register domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# unrelated clocks, no hold relation from clk_core to clk_reg
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
