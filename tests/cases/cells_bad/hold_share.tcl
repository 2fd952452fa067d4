# usage, from the repository's root:
#   SCRIPT_ARGS="GOOD.def BAD.def" openroad -no_splash -exit tests/cases/cells_bad/hold_share.tcl
# Other buffers are renamed as hold buffers, and then upsized where that is
# not enough, until hold buffers take 10% of the standard-cell area, above
# the 7% limit.

source flow/config.tcl
lassign $::env(SCRIPT_ARGS) good_def bad_def
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $good_def
set block [ord::get_db_block]
proc area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }

set cell_area 0.0
set hold_area 0.0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {![regexp {^(BUF|HB)} [$master getName]]} continue
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
    } else {
        lappend others $inst
    }
}

set renamed 0
foreach inst $others {
    if {$hold_area >= 0.10 * $cell_area} break
    $inst rename "hold[expr {900000 + $renamed}]"
    set hold_area [expr {$hold_area + [area [$inst getMaster]]}]
    incr renamed
}
set upsized 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {$hold_area >= 0.10 * $cell_area} break
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^(?:BUF|HB)\S*_(ASAP7_75t_\w+)$} [$master getName] -> flavour]} continue
    set large [$db findMaster BUFx16f_$flavour]
    set growth [expr {[area $large] - [area $master]}]
    $inst swapMaster $large
    set hold_area [expr {$hold_area + $growth}]
    set cell_area [expr {$cell_area + $growth}]
    incr upsized
}
if {$hold_area < 0.10 * $cell_area} { error "hold_share: the buffers make only [format %.1f%% [expr {100 * $hold_area / $cell_area}]]" }
puts [format "hold_share: %d buffers renamed, %d upsized, hold-buffer area now %.1f%%" $renamed $upsized \
    [expr {100 * $hold_area / $cell_area}]]
write_def $bad_def
