# Set ::block_corner to SS, TT or FF before reading, and ::block_mode to
# shift for scan shift (func by default). The names are the block's own
# ports, so a chip applies each line to the pins of every copy.
if {![info exists ::block_corner] || $::block_corner ni {SS TT FF}} {
    error "bawku_tg_integration.sdc: set ::block_corner to SS, TT or FF"
}
set block_mode [expr {[info exists ::block_mode] ? $::block_mode : "func"}]
if {$block_mode ni {func shift}} {
    error "bawku_tg_integration.sdc: ::block_mode is func or shift, not $block_mode"
}

# Mean clock arrival at the block's registers, in ps, from an ideal edge at
# the clock pin, against which the port budgets count. The figures are those
# of the views of the release 2.5 layout, and the view check fails once they
# lie more than 5 ps from a new layout's.
set insertion [dict get {
    SS {core_clk 274.3 ring_clk 272.2 scan_clk 251.5}
    TT {core_clk 209.5 ring_clk 206.4 scan_clk 191.4}
    FF {core_clk 174.6 ring_clk 169.0 scan_clk 158.8}
} $::block_corner]

# on-chip variation
# The views hold the block's derate in their setup and hold arcs but not in
# their clock-to-output arcs. The cell derate gives those arcs the block's
# derate, and the chip's own cells the same.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have typical views alone; they are seen only where the block is
# timed from its netlist
set macro_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
}

if {$block_mode eq "func"} {

    # clocks
    # The chip drives each clock pin with its own tree, so the pins get no
    # driving cell here; the views' clock arcs are tables over the pin's slew.
    create_clock -name core_clk -period 800 [get_ports core_clk]
    create_clock -name ring_clk -period 8000 [get_ports ring_clk]
    set_propagated_clock [get_clocks {core_clk ring_clk}]
    # The partners' registers are clocked with the block's port registers,
    # which stand at the block's mean insertion behind the clock pin. These
    # virtual clocks carry that insertion, so the chip's tree must deliver
    # each clock pin early by the same amount.
    create_clock -name core_ports -period 800
    set_clock_latency [dict get $insertion core_clk] [get_clocks core_ports]
    create_clock -name ring_ports -period 8000
    set_clock_latency [dict get $insertion ring_clk] [get_clocks ring_ports]
    set_clock_uncertainty -setup 24 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]

    # functional mode: the clock muxes pass the functional clocks and the
    # scan enables stay low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: scan_clk is held low, so no clock reaches the muxes'
    # test inputs
    set_case_analysis 0 [get_ports scan_clk]

    # drivers and loads, as the block was closed with
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_load 5 [all_outputs]

    # core_clk: east, packet builder
    set_input_delay -clock core_ports -max 520 [get_ports {east0_stall east1_stall}]
    set_input_delay -clock core_ports -min 0 [get_ports {east0_stall east1_stall}]
    set_output_delay -clock core_ports -max 520 [get_ports {east0_desc* east1_desc* east0_valid east1_valid}]
    set_output_delay -clock core_ports -min 0 [get_ports {east0_desc* east1_desc* east0_valid east1_valid}]

    # core_clk: west, receive MAC
    set_input_delay -clock core_ports -max 360 [get_ports {west0_event* west1_event*}]
    set_input_delay -clock core_ports -min 0 [get_ports {west0_event* west1_event*}]
    set_output_delay -clock core_ports -max 320 [get_ports {west0_blocks_sent* west1_blocks_sent*}]
    set_output_delay -clock core_ports -min 0 [get_ports {west0_blocks_sent* west1_blocks_sent*}]

    # ring_clk: south, register ring, 40% of the period each way
    set_input_delay -clock ring_ports -max 3200 [get_ports {ring_in_data* ring_in_strobe}]
    set_input_delay -clock ring_ports -min 0 [get_ports {ring_in_data* ring_in_strobe}]
    set_output_delay -clock ring_ports -max 3200 [get_ports {ring_out_data* ring_out_strobe}]
    set_output_delay -clock ring_ports -min 0 [get_ports {ring_out_data* ring_out_strobe}]

    # scan ports
    # The tester holds scan_in static in functional mode, so its wires are
    # only bounded, as the resets are below; a static input has no hold
    # relation to either clock.
    set_max_delay 800 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out needs no constraint, because each bit leaves through a gate
    # with scan_en and is 0 in this mode.

    # ring_clk to core_clk and back
    # The clocks are asynchronous. Inside the block the commands and replies
    # cross by a synchronized four-phase handshake and the held words need
    # only one core period; the chip must keep these bounds wherever it times
    # the block from its netlist, and treat its own paths between the two
    # clocks as asynchronous too.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks {ring_clk ring_ports}] -to [get_clocks {core_clk core_ports}]
    set_false_path -hold -from [get_clocks {ring_clk ring_ports}] -to [get_clocks {core_clk core_ports}]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks {core_clk core_ports}] -to [get_clocks {ring_clk ring_ports}]
    set_false_path -hold -from [get_clocks {core_clk core_ports}] -to [get_clocks {ring_clk ring_ports}]

    # resets
    # Both resets are asynchronous at the pins and reach only the block's
    # synchronizers, so they have no hold relation, and a core period after
    # the synchronizers' clock edge bounds the chip's reset wires. The bound
    # counts the clock latency, because the views' arcs hold the block's
    # insertion and can't give a bound that leaves it out.
    set_max_delay 800 -from [get_ports {core_rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

} else {

    # clocks
    # In shift both clock muxes pass scan_clk, which then drives the core
    # and ring trees alike.
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    create_clock -name scan_ports -period 10000
    set_clock_latency [dict get $insertion scan_clk] [get_clocks scan_ports]
    set_clock_uncertainty -setup 24 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]

    # shift mode: both clock muxes pass scan_clk
    set_case_analysis 1 [get_ports test_mode]
    # shift mode: every scan flop loads SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: the functional clocks are held low
    set_case_analysis 0 [get_ports {core_clk ring_clk}]

    # drivers and loads
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_load 5 [all_outputs]

    # scan_clk: the 16 chains, at 40% of the period each way
    # The tester, or the chip's scan multiplexing, drives scan_in and reads
    # scan_out with this much of the period.
    set_input_delay -clock scan_ports -max 4000 [get_ports scan_in*]
    set_input_delay -clock scan_ports -min 0 [get_ports scan_in*]
    set_output_delay -clock scan_ports -max 4000 [get_ports scan_out*]
    set_output_delay -clock scan_ports -min 0 [get_ports scan_out*]

    # functional ports
    # The functional inputs are held while the chains shift and the outputs
    # are not read, so their wires are only bounded and have no hold relation
    # to scan_clk.
    set data_inputs [get_ports {east0_stall east1_stall west0_event* west1_event* ring_in_data* ring_in_strobe}]
    set data_outputs [get_ports {east0_desc* east1_desc* east0_valid east1_valid west0_blocks_sent* west1_blocks_sent* ring_out_data* ring_out_strobe}]
    set_max_delay 10000 -ignore_clock_latency -from $data_inputs
    set_false_path -hold -from $data_inputs
    set_max_delay 10000 -ignore_clock_latency -to $data_outputs
    set_false_path -hold -to $data_outputs

    # resets
    # asynchronous at the pins and bounded as in functional mode
    set_max_delay 800 -from [get_ports {core_rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}
