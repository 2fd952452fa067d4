# pins by side, each east port beside its own skid pair and clear of the
# stack, whose macros would close the pins' wires in; the pins are placed
# after the grid, so that none lands on a strap of its layer
set south_from [expr {$die_width / 2 - $south_pin_span / 2}]
set south_to [expr {$die_width / 2 + $south_pin_span / 2}]
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set_io_pin_constraint -pin_names [port_names {east0_*}] -region right:$above_skids-$die_height
set_io_pin_constraint -pin_names [port_names {east1_*}] -region right:0-$below_skids
set_io_pin_constraint -pin_names [port_names {west0_* west1_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {ring_* core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en}] \
    -region bottom:$south_from-$south_to
# Scan pins stand over the longest stretch of rows along the south edge, so
# that each port buffer sits at its pin and no bare wire behind a scan pin
# reaches the block's timing view.
set scan_from 0
set scan_to 0
foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] != 0} continue
    set from [ord::dbu_to_microns [$bounds xMin]]
    set to [ord::dbu_to_microns [$bounds xMax]]
    if {$to - $from > $scan_to - $scan_from} {
        set scan_from $from
        set scan_to $to
    }
}
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region bottom:[expr {$scan_from + 2}]-[expr {$scan_to - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
