source /opt/signoff/sdc.tcl
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: both clock muxes pass scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop loads SI
# The case stands on the scan flops' SE pins and not on scan_en, which also
# holds every clock gate open. Held at 1 on a gate's SE, it makes OpenSTA
# with the kit's Liberty drop the gate's clock arc and leave the registers
# behind the gate unclocked; left free there, the gates pass scan_clk with
# the kit's Liberty and with sign-off's alike.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
# shift mode: the tester holds the functional clocks low
set_case_analysis 0 [get_ports {core_clk ring_clk}]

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

# scan_clk: chains, at 40% of the period each way
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
set data_inputs [get_ports {east0_stall east1_stall west0_event* west1_event* ring_in_data* ring_in_strobe}]
set data_outputs [get_ports {east0_desc* east1_desc* east0_valid east1_valid west0_blocks_sent* west1_blocks_sent* ring_out_data* ring_out_strobe}]
# the tester holds the functional inputs while the chains shift, so they
# are only bounded
set_max_delay 10000 -ignore_clock_latency -from $data_inputs
# a held input has no hold relation to the shift clock
set_false_path -hold -from $data_inputs
# the functional outputs are not read while the chains shift
set_max_delay 10000 -ignore_clock_latency -to $data_outputs
# an output not read in shift has no hold relation to the shift clock
set_false_path -hold -to $data_outputs

# scan_en: the tester holds it at 1 through the shift, so its wires to the
# clock gates and the scan-out gates are only bounded
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
# a held input has no hold relation to the shift clock
set_false_path -hold -from [get_ports scan_en]

# resets
# both resets are asynchronous at the pins and reach only synchronizers
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous input has no hold relation to the shift clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
