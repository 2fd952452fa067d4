# pins by side, each east port beside its own skid pair and clear of the
# stack, whose macros would close the pins' wires in; the pins are placed
# after the grid, so that none lands on a strap of its layer
set south_from [expr {$die_width / 2 - $south_pin_span / 2}]
set south_to [expr {$die_width / 2 + $south_pin_span / 2}]
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set_io_pin_constraint -pin_names [port_names {east0_*}] -region right:$above_skids-$die_height
set_io_pin_constraint -pin_names [port_names {east1_*}] -region right:0-$below_skids
set_io_pin_constraint -pin_names [port_names {west0_* west1_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {ring_* core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:$south_from-$south_to
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
