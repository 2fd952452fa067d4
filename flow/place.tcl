# first placement, only to order the chains
global_placement -density $place_density
write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def

source [file join [file dirname [info script]] scan_stitch.tcl]
write_db $build_dir/3_2_stitched.odb
write_def $build_dir/3_2_stitched.def

# timing-driven placement from there
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
buffer_ports
proc buffers_to_pin {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set pin_box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [[$buffer getMaster] getHeight]}]
    }
}
# A scan input's buffer is moved to its pin. The placer puts it beside the
# first flop of the chain, and the block's timing view then carries a bare
# wire of up to 17 fF behind the pin as capacitance alone, 7 ps off the
# block's own timing at SS.
foreach port [get_ports scan_in*] {
    buffers_to_pin [get_full_name $port]
}
# the wire from each data port to its buffer stays bare, so that no later
# repair puts a hold or delay cell in front of the port buffer; scan_en and
# test_mode get their trees from repair_design below
foreach port [get_ports -quiet {east* west* ring_in* ring_out* scan_in* scan_out* core_rst_n ring_rst_n}] {
    set_dont_touch [get_nets -of_objects $port]
}
# buffer_ports leaves the clock inputs out, and scan_en, which the
# functional constraints hold at 0; each port that switches needs a buffer
foreach port {core_clk ring_clk scan_clk scan_en} {
    insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    buffers_to_pin $port
}
# Each clock mux stands two rows above the input buffers that feed it, and
# the roots are held there after legalizing. The tree builder otherwise
# moves a mux and its buffer to the middle of the sinks, and leaves a bare
# wire of some 70 um behind the clock pin, outside the chip's shielded route.
set clock_roots {}
foreach {mux functional} {u_core_clock_mux.u_mux core_clk u_ring_clock_mux.u_mux ring_clk} {
    set mux_inst [[ord::get_db_block] findInst $mux]
    set x 0
    foreach port [list $functional scan_clk] {
        set x [expr {$x + [[[[ord::get_db_block] findBTerm $port] getBBox] xMin] / 2}]
    }
    $mux_inst setLocation $x [expr {3 * [[$mux_inst getMaster] getHeight]}]
    lappend clock_roots $mux_inst
}
foreach port {core_clk ring_clk scan_clk} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        lappend clock_roots [$iterm getInst]
    }
}
# scan_en sits under case analysis, so its tree needs asking for
repair_design -case_ports
detailed_placement
foreach inst $clock_roots {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
set report_name place_unrepaired
source [file join [file dirname [info script]] report.tcl]

# sizing, threshold swaps and buffers on the late paths; registers are never
# copied, so that every one still pairs with the RTL
repair_timing -setup -copy_registers off
detailed_placement
check_placement
# supply pins of the scan and repair cells join the grid
global_connect
estimate_parasitics -placement
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
