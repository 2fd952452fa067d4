source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: both clock muxes pass the functional clocks and the scan
# enables stay low
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: the tester holds scan_clk low
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scheduled skew
# until the tree is built, the planned offsets of the cand registers and of
# the timer and QP-state read clocks stand as ideal latencies
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 60 [get_pins {*.u_pick.cand_*/CLK}]
    set_clock_latency -60 [get_pins {*.u_timer.*u_ram.u_macro/rclk}]
    set_clock_latency -60 [get_pins {*.u_state.*u_ram_even.u_macro/rclk *.u_state.*u_ram_odd.u_macro/rclk}]
}

# core_clk: east, packet builder
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 520 [get_ports {east0_stall east1_stall}]
set_input_delay {*}$core_outside -min 0 [get_ports {east0_stall east1_stall}]
set_output_delay {*}$core_outside -max 520 [get_ports {east0_desc* east1_desc* east0_valid east1_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {east0_desc* east1_desc* east0_valid east1_valid}]

# core_clk: west, receive MAC
set_input_delay {*}$core_outside -max 360 [get_ports {west0_event* west1_event*}]
set_input_delay {*}$core_outside -min 0 [get_ports {west0_event* west1_event*}]
set_output_delay {*}$core_outside -max 320 [get_ports {west0_blocks_sent* west1_blocks_sent*}]
set_output_delay {*}$core_outside -min 0 [get_ports {west0_blocks_sent* west1_blocks_sent*}]

# ring_clk: south, register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 3200 [get_ports {ring_in_data* ring_in_strobe}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_strobe}]
set_output_delay {*}$ring_outside -max 3200 [get_ports {ring_out_data* ring_out_strobe}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_strobe}]

# scan ports
# the chains' ports stay static in functional mode, so they are only bounded
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
# a static input has no hold relation to either clock
set_false_path -hold -from [get_ports scan_in*]
# The chains' outputs need no constraint here: each leaves through an AND
# gate with scan_en, which this mode holds at 0.

# ring_clk to core_clk and back
# commands and replies cross by a four-phase request and acknowledge, each
# synchronized; the held words need only arrive within one core period
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the acknowledge and the reply words, bounded as the commands
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# resets
# both resets are asynchronous at the pins and reach only synchronizers; a
# core period bounds their wires into either domain
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
