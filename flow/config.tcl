# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavours {L SL R}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# design
set top bawku_tg

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# floorplan; the outline is release 1.2's, sized at the starting
# utilization and aspect ratio below
set utilization 0.62
set aspect_ratio 1.6
set die_size {203.904 127.440}
set channel_least 12.0
set channel_most 18.0
# share of the vertical tracks on M3, M5 and M7 that a channel's pins may use
set channel_track_share 0.5
set macro_halo 1.0
set mouth_depth 6.0
set skid_gap 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
# pins of a group every second track, groups 10 tracks apart, and at least
# 3 free tracks beside a clock pin for the chip's shielded route
set pin_track_step 2
set pin_group_gap 10
set clock_pin_free_tracks 3
set port_strip 6.0

# placement
set place_density 0.70
set scan_chains_core 15
set scan_chains_ring 1
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L

# clock tree and repair; shift hold keeps more in hand, because the later
# repairs time the functional mode alone
set hold_margin 5
set shift_hold_margin 30
