add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails, straps and the mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# each M7 strap lies under the M9 strap of its net, so that M7, M8 and M9
# meet in one stack at every M8 crossing
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.696 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays stand closer than the V6, V7 and V8 spacing rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: dense M5 and M6 over their M4 supply pins, joined to the M7 straps
# that cross them. The core straps stop at a macro's edge, except on its pin
# edge, where a halo keeps M5 clear of the pins' wires.
foreach {orient halo} {R0 {1.0 0 0 0} MY {0 0 1.0 0}} {
    define_pdn_grid -name macros_$orient -macro -cells [lsearch -all -inline -not $macro_masters fakeregfile_64x64] -voltage_domains CORE \
        -orient $orient -halo $halo
    add_pdn_stripe -grid macros_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid macros_$orient -layers {M4 M5}
    add_pdn_connect -grid macros_$orient -layers {M5 M6}
}

# the 64 x 64 register files take the most current for their size, so they
# get M6 straps of their own
foreach {orient halo} {R0 {1.0 0 0 0} MY {0 0 1.0 0}} {
    define_pdn_grid -name dense_$orient -macro -cells fakeregfile_64x64 -voltage_domains CORE \
        -orient $orient -halo $halo
    add_pdn_stripe -grid dense_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_stripe -grid dense_$orient -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
    add_pdn_connect -grid dense_$orient -layers {M4 M5}
    add_pdn_connect -grid dense_$orient -layers {M5 M6}
    add_pdn_connect -grid dense_$orient -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# the chip's bumps land on the M9 straps, so only those stay supply pins
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
    set port [lindex [[$block findNet $net_name] getBTerms] 0]
    set straps {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m9} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach strap $straps { odb::dbBox_create $pin $m9 {*}$strap }
    $pin setPlacementStatus FIRM
    puts "power grid: $net_name pins on [llength $straps] M9 straps"
}
